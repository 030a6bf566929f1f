Integration notes
=================

Dunajec-BF is one flat hard block, ``dunajec_bf``, in IHP SG13G2: a die of 2600.64 x
2177.28 um with its core 30.24 um inside each edge and 13 SRAM macros within. It was
closed at 163.68 MHz at the slow corner (1.08 V, 125 C) in the modes ``wide``,
``narrow`` and ``shift``, and signed off at the slow, typical and fast corners. These
notes give what the chip around it needs for its floorplan, timing and test. The ports
and registers are in the interface specification, and the function in the
specification.

Figures marked route_4 come from the routed database of run route_4, the signed-off
run. They will be renewed from the final run, so each stands in a table.

Views
-----

``make views`` builds the hand-off views into build/views/, and the table below lists
them.

Pins
----

Pins stand on the die edge, on Metal2 on the north and south edges and on Metal3 on
the west edge. The east edge has none. We give each group a window on its edge, and
the pin placer orders the pins inside it, so the order can change from one run to the
next:

===========  ======  =======================  ===============  ==================================
group        edge    window in the floorplan  placed, route_4  ports
                                              (um)
===========  ======  =======================  ===============  ==================================
core clock   south   35 to 95 um from the     x 73 to 94       ``clk_core``, ``rst_core_n``,
                     south-west corner                         ``clk_scan``
scan         south   120 um to the middle     x 120 to 1300    ``scan_mode``, ``scan_en``,
                     of the edge                               ``scan_in[7:0]``, ``scan_out[7:0]``
sample       west    250 um either side of    y 889 to 1338    ``clk_smp``, ``rst_smp_n``,
                     the middle of the edge                    ``smp_data[127:0]``, ``smp_epoch``
fabric       north   between the beam model   x 835 to 1791    ``clk_fab``, ``rst_fab_n``,
                     macro and the readout                     ``ahb_*``, ``irq``
                     macros, 20 um clear of
                     each
===========  ======  =======================  ===============  ==================================

The clock pins sit next to the clock corner, where the divider and both clock muxes
are fenced in the south-west 50 um of the core. The pin order table beside the LEF
abstract gives every pin's place and layer, and the chip's floorplan takes the order
from it.

Clocks
------

================  ============  ======================================  ==============
clock             pin           frequency                               uncertainty,
                                                                        setup / hold
================  ============  ======================================  ==============
``core_w``        ``clk_core``  163.68 MHz (6.109 ns)                   0.183 / 0.05 ns
``core_n``        (inside)      81.84 MHz, ``clk_core`` / 2             0.367 / 0.05 ns
``sample``        ``clk_smp``   40.92 MHz in W, 20.46 MHz in N          0.733 (W),
                                                                        1.466 (N) / 0.05
``fabric``        ``clk_fab``   100 MHz, asynchronous to the others     0.3 / 0.05 ns
``scan``          ``clk_scan``  25 MHz, in test only                    1.2 / 0.05 ns
================  ============  ======================================  ==============

The setup uncertainty is the whole allowance that the block was closed with for the
jitter of each clock at its pin.

* ``clk_core`` runs at 163.68 MHz in both rates. The block divides it by two itself
  for the N rate.
* ``clk_smp`` is forwarded by the front end with the data. It must come from the same
  reference as ``clk_core``, at exactly a quarter of the W core frequency in W and an
  eighth in N, with any phase. The FIFO absorbs phase wander of up to two sample
  periods either way. Any frequency offset, however small, overflows or drains the
  FIFO and causes stream faults.
* ``clk_fab`` must run while ``rst_fab_n`` is low.
* ``clk_scan`` must be held low outside test, and ``clk_core`` must be held low in test.
  The modes were timed with these pins constant.

Clock insertion and skew
~~~~~~~~~~~~~~~~~~~~~~~~

For the chip's clock balancing, insertion runs from each clock pin to the clock pins of
the registers and macros on its tree, as the latest arrival with the 5% derate. Skew is
the spread of those arrivals. The AHB budgets below count from the mean fabric
arrival at the registers, so the chip's registers that talk to the AHB ports should be
clocked at that mean. The limits (3.0 ns and 0.6 ns of skew for the core clock,
2.7 ns and 0.5 ns for the sample and fabric clocks) bind at the slow corner only, and
the other corners are information.

Run route_4, all times in ns. Earliest, mean, latest and skew come from ``make
clock-table`` (the layout tool's timer on the routed database). The sign-off mean and
port skew come from ``signoff run --only clocks`` on the same DEF (sign-off's timer
and extraction). Port skew is the largest distance of a port register's arrival from
the mean. ``sample`` and ``fabric`` give the same figures in ``wide`` and ``narrow``.

===============  =======  ========  =====  ======  =====  ===============  =========
clock (mode)     corner   earliest  mean   latest  skew   sign-off mean    port skew
===============  =======  ========  =====  ======  =====  ===============  =========
core_w (wide)    slow     2.061     2.213  2.349   0.288  2.230
core_w (wide)    typical  1.334     1.427  1.513   0.179  1.440
core_w (wide)    fast     0.921     0.980  1.033   0.112  0.991
core_n (narrow)  slow     2.667     2.819  2.956   0.288  2.806
core_n (narrow)  typical  1.716     1.810  1.896   0.179  1.801
core_n (narrow)  fast     1.175     1.233  1.286   0.112  1.230
sample           slow     1.409     1.425  1.466   0.057  1.398            0.024
sample           typical  0.896     0.910  0.924   0.028  0.894            0.022
sample           fast     0.608     0.616  0.629   0.021  0.608            0.017
fabric           slow     1.076     1.100  1.170   0.095  1.088            0.058
fabric           typical  0.688     0.703  0.756   0.068  0.695            0.037
fabric           fast     0.472     0.481  0.522   0.050  0.475            0.024
scan (shift)     slow     1.991     2.150  2.356   0.365  2.168
scan (shift)     typical  1.291     1.388  1.520   0.230  1.403
scan (shift)     fast     0.894     0.954  1.056   0.162  0.968
===============  =======  ========  =====  ======  =====  ===============  =========

For now ``make clock-table`` reads the same parasitics at every corner, the nominal
extraction of run route_4 (build/flow/narrow.spef). The hand-off views will bring one
SPEF a corner, which ``CLOCK_SPEF_slow``, ``CLOCK_SPEF_typ`` and ``CLOCK_SPEF_fast``
then name. Sign-off extracts with maximum RC at the slow corner and
minimum RC at the fast one, and its means lie within 0.03 ns of ours. ``core_n``
meets its limit by 44 ps. The scan clock reaches all three trees through the test
muxes, so its skew is the spread between the trees.

Port budgets
------------

The block was closed to these budgets. Every input was timed as driven by an
``sg13g2_buf_4`` and every output into 10 fF.

============  =======  ====================================  ===================  ==============================
group         modes    budget                                counted from         ports
============  =======  ====================================  ===================  ==============================
sample bus    wide     change 2.0 to 11.0 ns after the       ``clk_smp`` at the   ``smp_data``, ``smp_epoch``
                       rising edge, captured at the next     pin
sample bus    narrow   change 2.0 to 22.0 ns after the       ``clk_smp`` at the   ``smp_data``, ``smp_epoch``
                       rising edge                           pin
AHB inputs    wide,    arrive 0.0 to 4.5 ns after the edge   mean ``fabric``      ``ahb_hsel``, ``ahb_haddr``,
              narrow                                         arrival at the       ``ahb_htrans``, ``ahb_hwrite``,
                                                             registers            ``ahb_hsize``, ``ahb_hburst``,
                                                                                  ``ahb_hprot``, ``ahb_hwdata``,
                                                                                  ``ahb_hready``
AHB outputs   wide,    valid 4.0 ns before the next edge,    mean ``fabric``      ``ahb_hreadyout``,
              narrow   changing no earlier than the edge     arrival at the       ``ahb_hrdata``, ``ahb_hresp``,
                                                             registers            ``irq``
resets        all      asynchronous, at most 6.0 ns to       (none)               ``rst_core_n``, ``rst_smp_n``,
                       their synchronizers inside                                 ``rst_fab_n``
test mode     all      static                                (none)               ``scan_mode``
============  =======  ====================================  ===================  ==============================

The tester timing of the scan ports is in the section "Test mode" below.

The chip must give the block:

* Each input driven by a buffer of drive 4 or stronger near the pin, and no more than
  10 fF on each output, which in practice is a buffer next to the pin.
* The sample bus window at the block's pins. Any skew that the chip's wiring puts
  between ``clk_smp`` and the data comes out of the front end's 2 to 11 ns (22 ns in
  N).
* ``clk_fab`` at its own AHB registers at the block's mean fabric arrival. The chip
  then has 4.5 ns from its clock edge to the block's input pins and 4.0 ns from the
  block's output pins to its registers, less its own setup and uncertainty. Inputs
  must hold until the edge, and outputs may change right after it.
* ``scan_mode``, ``scan_en``, ``scan_in`` and ``clk_scan`` held low outside test.
* Resets free of glitches. Any pulse that reaches a reset pin resets that part of the
  block.

Supply
------

The block's supply pins are its TopMetal1 straps, 84 for VDD and 85 for VSS. Each
runs north-south over the full height of the ring (y 13.74 to 2163.54 um), 2.2 um
wide, with a VSS strap 3.0 um west of each VDD strap (5.2 um centre to centre) and the
pairs at a pitch of 30.0 um. The ring's west and east sides, 5.0 um wide on
TopMetal1, are pins as well, which gives 86 VDD and 87 VSS pin shapes. Below them the
block has Metal5 straps east-west (2.2 um wide, 75.6 um pitch), the Metal1 rails of
every row and the ring's north and south sides on Metal5.

The chip's grid must land on every strap, with TopMetal2 straps east-west over the
block and TopVia2 arrays at each crossing of a block strap of the same net. The block
has no other supply entry.

The static IR-drop budget is 3% a rail, shared between the block and the chip.
Sign-off (``signoff run --only ir`` on the DEF of run route_4) fed the block over all
its TopMetal1 pin shapes at once as ideal supplies, at the power of the W workload
(214.3 mW) at the typical corner (1.20 V):

=====  ===================================  =========================
rail   block's own drop, route_4 sign-off   left to the chip's grid
=====  ===================================  =========================
VDD    0.062% (0.748 mV)                    2.938% (35.25 mV)
VSS    0.049% (0.589 mV)                    2.951% (35.41 mV)
=====  ===================================  =========================

The chip's share counts from its bumps or pads to the block's TopMetal1 straps,
TopMetal2 and TopVia2 included. Since the block was fed along the whole length of
every strap, the drop along a strap between two of the chip's via landings is in
neither figure. The chip's analysis must therefore take in the block's TopMetal1
straps, or land on them often enough that this drop stays small.

Layers over the block
---------------------

================  ==================================================  ==================
layer             use in the block                                    chip over it
================  ==================================================  ==================
Metal1            cell pins and the supply rails of every row         no
Metal2 to Metal5  signal and clock wiring, the pins (Metal2 and       no
                  Metal3), the macros' Metal4 supply pins, Metal5
                  supply straps and stripes over the beam model
                  macro
TopMetal1         supply straps and ring sides, which are the         no
                  supply pins
TopMetal2         nothing                                             supply grid and
                                                                      routing
================  ==================================================  ==================

Sign-off's routing check holds every signal and clock net to Metal5 and every supply
wire to TopMetal1. The chip may therefore cross the block on TopMetal2 only, and
reaches down from it only by TopVia2 onto the supply straps. The block's timing was
closed with nothing above TopMetal1, so the coupling of chip wires on TopMetal2 to the
block's wiring is not in its figures. The block holds no metal or active density fill.
The chip's fill step must fill it, and the block's timing with that fill was not
checked.

Resets and rate switch
----------------------

Each of ``rst_core_n``, ``rst_smp_n`` and ``rst_fab_n`` may be asserted alone at any
time. Each asserts at once and is released through its own synchronizer (the
specification, section "Clocks, modes and resets"). At power-up:

#. Hold all three resets low with ``clk_core``, ``clk_smp`` and ``clk_fab`` running,
   ``rst_fab_n`` for at least three ``clk_fab`` edges. The AHB outputs and ``scan_out``
   are defined from the third edge.
#. Release the resets, in any order and at any phase.
#. Wait until the core reset has reached the fabric side (at most 10 ``clk_core``
   cycles and then 3 fabric cycles after ``rst_core_n`` rises). Register and model
   accesses end with ERROR until then (the interface specification, section
   "AHB-Lite slave").
#. Write the calibration table and every beam model, then start as the interface
   specification's section "Host sequences" says.

After a later ``rst_core_n`` the contents of every core-clocked SRAM are undefined,
so the host writes the calibration table and every beam model again.

A rate switch keeps ``clk_core`` running at 163.68 MHz:

#. The host writes ``CTRL.RATE`` and ``EPOCH_WORDS`` for the new rate.
#. The front end changes ``clk_smp`` to the new rate.
#. The host reloads every beam and clears the sticky flags.

The block switches its core clock at any phase through a glitch-free mux. The steps
and their reasons are in the specification, section "Rate switch".

Test mode
---------

Entry into scan test works with ``clk_core`` stopped:

#. Hold ``rst_core_n`` low.
#. Raise ``scan_mode``. The test mux selects ``clk_scan`` while the reset is held.
#. Run ``clk_scan`` for at least three cycles, then release ``rst_core_n``.
#. Shift with ``scan_en`` high through ``scan_in[7:0]`` and ``scan_out[7:0]``.

A pulse on ``rst_core_n`` during test does not stop the core tree, and with
``scan_mode`` high the reset pins act without their synchronizers. ``scan_mode`` must
stay static during a test. To leave test mode, hold ``rst_core_n`` low, lower
``scan_mode``, start ``clk_core`` and release the reset.

Chains
~~~~~~

The eight chains hold 29,877 scan flops, stitched by location. Their lengths are
those of run route_4's stitch report, which a trace of the netlist from each
``scan_out`` back to its ``scan_in`` (tests/scan_chains.py) confirms:

======  ======  ===================================================
chain   length  trees, in shift order
======  ======  ===================================================
0       3735    sample, lockup latch ``scan_lockup_0``, core
1 to 4  3735    core
5, 6    3734    core
7       3734    core, lockup latch ``scan_lockup_1``, fabric
======  ======  ===================================================

Each lockup latch (``sg13g2_dllrq_1``) is open while the launching tree's clock is low
and holds the bit for half a cycle where the chain passes to the next tree.
``scan_lockup_0`` stands beside the last sample-tree flop of chain 0 and
``scan_lockup_1`` beside the last core-tree flop of chain 7, in run route_4 at (42.7,
2026.1) um and (819.8, 2113.0) um. Every chain ends on a flop with a reset, chain 7 on
``u_ahb_slave.u_irq_sync.stage2``. The 378 clock gates pass the clock while
``scan_en`` is high.

Tester timing
~~~~~~~~~~~~~

At the block's pins:

========================================  ==================================================
signal                                    timing
========================================  ==================================================
``clk_scan``                              period 40 ns (25 MHz), rising edge at 0 ns
``scan_in[7:0]``, ``scan_en``             change between 8 ns and 12 ns after the rising
                                          edge
``scan_out[7:0]`` and every other output  strobed at 34 ns after the rising edge, with 1 ns
                                          of setup and 1 ns of hold
========================================  ==================================================

The chip's pads and wiring shift these figures, and the chip's test timing must bring
them back to the block's pins.

Sign-off's ``shift`` mode times, at every corner, the shift paths from flop to flop and
through the lockup latches (route_4: setup slack 0.484 ns at the slow corner, hold
slack 0.067 ns at the fast one). It bounds ``scan_in`` to the first flop and the last
flop to ``scan_out`` by 6.0 ns each, clock insertion included on the ``scan_out``
side, and the other outputs likewise. ``scan_out`` is therefore settled 6.0 ns after
the rising edge at the pin, well before the strobe window from 33 ns to 35 ns, and
holds until after the next edge.

What was not timed, and what pattern generation must do about it:

* ``scan_en`` is held at 1 in ``shift`` and at 0 in ``wide`` and ``narrow``, so no
  mode times its changes. It reaches every scan flop and clock gate through a buffer
  tree. The chip's test timing must time it against the window above.
* No check covers the hold of ``scan_in`` at the first flop of each chain. It rests
  on ``scan_in`` changing 8 ns after the edge at the earliest, against a scan
  insertion of at most 2.356 ns.
* The capture cycle (``scan_en`` low with ``clk_scan`` running) is no sign-off mode.
  In capture the core, sample and fabric trees all hang on ``clk_scan``, and their
  sinks spread over the scan clock's skew in the table above (0.365 ns at the slow
  corner, 0.162 ns at the fast one). Paths inside one tree are timed in ``wide`` and
  ``narrow`` at a shorter period. The paths between trees (the FIFO pointers and
  words, the register handshake, the status and interrupt levels) are asynchronous
  in use, bounded in delay and never checked for hold, so in capture a crossing path
  shorter than that spread can lose hold. Since ``clk_scan`` clocks all three trees
  at once, no pattern can capture one tree alone. Pattern generation must mask the
  registers at the end of every path between trees: the first synchronizer stages,
  and the registers that take the FIFO words, the handshake request and the read
  data.
* ``scan_mode`` is static for a whole test, and the three resets must stay high
  through shift and capture, since with ``scan_mode`` high they reach the registers
  directly and their timing against ``clk_scan`` was not checked.
* ``smp_data``, ``smp_epoch`` and the AHB inputs were timed at 0 during shift and must
  be held there. Their paths to capture registers were not timed against ``clk_scan``.
* The SRAM macros are in no chain, and their outputs are unknown to pattern
  generation. The wrappers tie the macros' BIST inputs low, so the chip has no access
  to the memories' own test.
* Sign-off's crossing search leaves out ``shift``, and its equivalence proof holds
  ``scan_en`` and ``scan_mode`` at 0. The chains themselves were checked by the scan
  shift simulation of the routed netlist, at zero delay.

No test patterns were generated, so the fault coverage is not known.

Not checked
-----------

* The clock table's typical and fast figures read the nominal parasitics, not one
  extraction a corner.
* The tester timing itself. ``scan_en`` is timed in no mode, and ``scan_in`` and
  ``scan_out`` only within the 6.0 ns bounds above.
* The capture cycle, and patterns of any kind.
* The static IR drop is the block's own, fed from all its TopMetal1 pins at once, not
  from the chip's bumps or pads. Current density was not judged.
* Coupling from chip wires on TopMetal2, the density fill and the kit's extra DRC
  rules.
