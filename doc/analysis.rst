Faenza-OCR analysis scripts
===========================

Sign-off measures slack, port budgets, clock slew and the structure of the
crossings. Four targets of the specification are left to the project's own
scripts: the insertion delay and skew of the clock trees with the SRAM clock
pins included, the spread and delay of the Gray pointer buses, utilization,
and the integrity of the scan chains. Each script prints a table and ends on
one line, ``CLOCK``, ``GRAY``, ``UTILIZATION`` or ``SCAN`` followed by
``PASS`` or ``FAIL``, and exits non-zero on a fail. A script that can't read
its input, loses an OpenROAD session or finds fewer objects than it expects
fails too.

.. list-table::
   :header-rows: 1

   * - Script
     - Reads
     - Limit
   * - ``scripts/clock_report.py`` (sessions in ``scripts/clock_report.tcl``)
     - database, SPEF of each corner, ``constraints/func.sdc`` and
       ``constraints/shift.sdc``
     - ``core_clk``: skew 0.6 ns, insertion 2.7 ns. Each lane clock: skew
       0.5 ns, insertion 2.7 ns. At both corners.
   * - ``scripts/gray_report.py`` (sessions in ``scripts/gray_report.tcl``)
     - database, SPEF of each corner, ``constraints/func.sdc``
     - every bus: spread 1.5 ns, path delay 5 ns, at both corners
   * - ``scripts/utilization.py``
     - database
     - a band given on the command line (52% on the routed database)
   * - ``tests/scan/run.sh``
     - database or netlist
     - every chain shifts its pattern out after exactly its flop count; with
       ``SCAN_RETURN=1`` also the return to functional mode
   * - ``scripts/tie_report.py``
     - database
     - at most 2,000 tie cells, eight loads a tie, 70 um from a tie to each
       load
   * - ``scripts/spare_report.py``
     - database
     - spare area 2.5% to 3.5% of the standard-cell area, every standard
       cell within 150 um of a spare group, every spare cell fixed,
       ``dont_touch``, tied and open

Typical use on the routed database::

    python3 scripts/clock_report.py build/flow/6_final.odb --spef-slow SLOW.spef --spef-fast FAST.spef
    python3 scripts/gray_report.py build/flow/6_final.odb --spef-slow SLOW.spef --spef-fast FAST.spef \
        --report runs/gray_buses.csv --bits runs/gray_bits.csv
    openroad -python -exit scripts/utilization.py build/flow/6_final.odb --min 51 --max 53
    tests/scan/run.sh build/flow/6_final.odb

Timing sessions
---------------

Each OpenROAD session loads one corner only, as sign-off does: the slow
corner reads ``sg13g2_stdcell_slow_1p08V_125C`` and the SRAM views
``*_slow_1p08V_125C``, the fast corner ``sg13g2_stdcell_fast_1p32V_m40C`` and
``*_fast_1p32V_m55C``. The session reads the database and the corner's SPEF, sets
``::clock_tree_built`` and then reads the mode's SDC, so the clocks are
propagated and the 5% OCV derates apply. A SPEF that leaves a loaded net
without parasitics fails the session, because that net would be timed as bare
pins.

Before extraction the wrappers take ``--estimate`` in place of the SPEF files,
and the sessions estimate parasitics from placement. Their output then says
``estimate from placement``, and such figures are not results for the run
records. Logs and raw tables of every session go to ``build/analysis/clock``
and ``build/analysis/gray`` (``--out``).

Clock report
------------

A sink is a register clock pin or an SRAM clock pin that exactly one clock
reaches in the mode. Clock gate cells are left out, since their output is a
clock and the registers behind them count instead. ``lane_clkN`` reaches the
port A clock pin of its buffer SRAM, and ``core_clk`` reaches port B of every
buffer SRAM and the clock pin of every track SRAM. ``core_clk``, the lane
clocks and ``pclk`` are measured in ``func``, and ``scan_clk`` in ``shift``.
Only the first five have limits, and the other two are printed for
information.

The latency of a sink is the late arrival of the rising clock edge at the
pin. It counts from the edge at the ``sg13g2_buf_4`` that the SDC puts in
front of every input, so the driver's delay into the port (about 0.26 ns at
the slow corner) is part of it. Insertion delay is the largest latency of a clock. Skew is the
largest minus the smallest latency over all its sinks. Both ends use the late
arrival, so the OCV derate does not show up as skew (OpenSTA's
``report_clock_skew`` and ``report_clock_latency`` pair late with early
arrivals and read higher).

.. list-table::
   :header-rows: 1

   * - Column
     - Meaning
   * - ``sinks``, ``macros``
     - sink count, of which SRAM clock pins
   * - ``insertion``, ``skew``
     - the two figures above, in ns, each followed by its limit
   * - ``reg_skew``
     - skew over register sinks alone
   * - ``macro_off``
     - the largest macro offset of the clock (see below)
   * - ``leaf``
     - the largest number of pins on a net that drives sinks

The SRAM read path leaves only 1.34 ns for the wire and the setup of the
capture register at the slow corner (specification, Sizes and margins), so a
macro must be clocked no later than the registers that capture its read data. These registers are
the endpoints of the paths that start at the macro clock pin, 32 for a buffer
SRAM's port B and 64 for a track SRAM. The offset of a macro is its latency
minus the earliest latency among them. A positive offset eats into the read
path. The second table lists every macro clock pin with its capture registers.
Port A of a buffer SRAM is only written, so it has no capture registers. The
offset has no limit of its own, since the read path's slack at sign-off
covers it.

Before the tree is built, one net drives every register of a domain. A clock
whose ``leaf`` exceeds 32 is reported as ``clock tree missing`` and fails,
whatever its latency reads. The placed database therefore always fails this
report.

Gray-bus report
---------------

The launch registers are the ``gray`` registers of every ``gray_pointer``
instance (``u_lane_rxN.u_wr_ptr`` and
``u_deskew_reader.g_pointer[N].u_rd_ptr``). From each register's ``Q`` the
script follows the net through buffers and inverters to the ``D`` pins that it
reaches and keeps the register that is clocked by another clock. That must be
exactly one register, and its name must show a synchronizer stage. Every bus
must have bits 0 to 8, and the eight buses must be one from each lane clock to
``core_clk`` and one from ``core_clk`` to each lane clock.

For each bit and corner the script takes the latest rising and the latest
falling arrival at the capture ``D`` pin, measured from the launch clock edge
at the port, so launch clock skew is included. The path delay is the later of
the two less the clock arrival at the launch register, which is the delay that
``set_max_delay -ignore_clock_latency`` bounds. The spread of a bus is its
latest arrival minus its earliest, over all bits and both transitions. Without
a clock tree the session keeps the clocks ideal and says so.

``--report`` gets one CSV row per bus and corner, with comment lines that give
the run (``--run``), the database, the commit and the parasitics it came from,
and the verdict. ``--bits`` gets every bit with its launch and capture
register, the wire and cells between them and the branches of their nets.
``--rst`` writes the tables of the chapter on the Gray pointer buses, which
also gives the method in full. The first
rows on the placed database, with estimated parasitics and ideal clocks, read:

.. code-block:: text

   bus,kind,launch_clock,capture_clock,corner,bits,longest_ns,longest_bit,spread_ns,result
   u_deskew_reader.g_pointer[0].u_rd_ptr,"read pointer, lane 0",core_clk,lane_clk0,slow,9,0.733,0,0.349,PASS
   u_deskew_reader.g_pointer[0].u_rd_ptr,"read pointer, lane 0",core_clk,lane_clk0,fast,9,0.300,0,0.132,PASS

Utilization
-----------

Utilization is the area of the standard cells plus the macros over the core
area. Fill, decap and tap cells are left out, found by their LEF class
(``CORE SPACER``, ``CORE WELLTAP``, ``ENDCAP``) or by name. The script prints
the core size and each group's count and area, and fails outside the band
given by ``--min`` and ``--max`` in percent. The specification's 52% applies
to the routed database, since the tree and the repairs still add cells after
placement.

Scan flush
----------

``tests/scan/run.sh`` writes the database's netlist with ``write_verilog``
(or takes a netlist), traces the chains, builds the bench with Verilator and
runs it. A run takes about 40 seconds, most of it in the Verilator build.
Everything goes to ``build/scan`` (``SCAN_OUT``).

``tests/scan/trace_chains.py`` starts at ``scan_in[k]`` and follows the
``SCD`` pins of scan flops and the ``D`` pins of lockup latches, through
buffers and inverters, until it reaches ``scan_out[k]``. Pin directions and
cell functions come from the kit's Liberty. A chain that ends, forks, meets a
flop twice or reaches another chain's output fails, and so does any scan flop
or latch on no chain. It writes ``chains.txt`` with one line a chain (index,
flops, latches, 1 if the chain inverts). The shift latency is the flop count,
because a lockup latch is open while its launching clock is low and hands the
bit on within the same cycle.

``tests/scan/scan_tb.sv`` holds ``test_mode`` and ``scan_en`` high, every
reset port released and every other input low, and clocks ``scan_clk`` at
40 ns for the longest chain plus 64 cycles. Every chain gets its own
pseudo-random stream. The bench samples ``scan_out[k]`` and drives the next
bit while the clock is low, and requires that bit n comes out after exactly
the chain's flop count. On a mismatch it searches for the latency at which the
stream does come out, plain or inverted, and prints it, or reports that the
pattern never comes out (a cut chain or a stuck bit).

With ``SCAN_RETURN=1`` the bench then drops ``scan_en`` and ``test_mode``,
releases the resets in the order of the integration notes and reads
``STATUS``, ``ID``, ``CTRL``, ``IRQ_STATUS`` and the six counters over APB.
``ID`` must read 0x4F430103 and every counter 0, so the shift leaves nothing
behind that breaks functional mode. ``make signoff`` runs it so.

The cell models are written at run time by Yosys from the slow Liberty.
Yosys leaves out the clock gate cells, which ``tests/scan/clock_gates.sv``
models. The SRAMs are empty models with the Liberty's pins, because they are
disabled in test mode and lie on no chain. A second argument replaces the
traced list with a given one, which is how a netlist is checked against the
chains of another:

.. code-block:: text

   $ tests/scan/run.sh edited.v build/scan/chains.txt
   SCAN FAIL chain 5: pattern out after 656 cycles, expected 915
