Faenza-OCR
==========

.. toctree::
   :maxdepth: 2

   specification
   interface
   integration
   alignment
   datapath
   selection
   verification
   design_review
   analysis
   gray_buses
