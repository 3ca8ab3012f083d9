Faenza-OCR
==========

.. toctree::
   :maxdepth: 2

   specification
   interface
   alignment
   datapath
   selection
   verification
   design_review
