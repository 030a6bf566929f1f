Integration notes
=================

Dunajec-BF is delivered as one hard block, ``dunajec_bf``, with its GDS, LEF
abstract, Liberty views, netlist, SPEF and one SDC for each mode. This note lists what
the chip around it must provide. Ports and registers are in the interface
specification (doc/interface.rst).

Clocks
------

* ``clk_core`` must be 163.68 MHz from a pin at the block's south-west corner. The
  block divides it by two itself for the N rate.
* ``clk_smp`` is forwarded by the front end with the data. It must come from the same
  reference as ``clk_core`` at exactly a quarter of the W core frequency in W and an
  eighth in N, with any phase. The FIFO absorbs phase wander of up to two sample
  periods either way. Any frequency offset, however small, overflows or drains the FIFO and
  causes stream faults.
* ``clk_fab`` is 100 MHz and asynchronous to the others.
* ``clk_scan`` is 25 MHz and is used only with ``scan_mode`` high.

Timing at the ports is given against the pins for the sample bus and against the
mean fabric clock arrival for the AHB ports. The delivered SDC files carry the port
budgets that the block was closed to.

Rate switch
-----------

The host writes ``CTRL.RATE``, then the front end changes its sample clock. The
block switches its core clock at any phase through a glitch-free mux. Every beam must
be loaded again afterwards, as the interface specification's host sequences say.

Resets
------

Each of ``rst_core_n``, ``rst_smp_n`` and ``rst_fab_n`` may be asserted alone at any
time and is synchronized inside the block. After ``rst_core_n`` the host must write
the calibration table and every beam model again, since the reset may corrupt the
core-clocked SRAMs.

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

Views
-----

``make views`` writes the hand-off views from the final layout database into
build/views and then reads each one back with the tool that takes it. On run
route_4's database it took 3 minutes at 4 threads, in at most 1.6 GB.

==============================  =================================  ==============
view                            file in build/views                make target
==============================  =================================  ==============
GDS                             ``dunajec_bf.gds``                 ``views``
LEF abstract                    ``dunajec_bf.lef``                 ``views``
netlist                         ``dunajec_bf.v``                   ``views``
netlist with supply pins        ``dunajec_bf_pg.v``                ``views``
SPEF, slow corner, maximum RC   ``dunajec_bf_slow.spef``           ``views``
SPEF, typical corner            ``dunajec_bf_typ.spef``            ``views``
SPEF, fast corner, minimum RC   ``dunajec_bf_fast.spef``           ``views``
Liberty timing models           ``dunajec_bf_MODE_CORNER.lib``     ``views``
SDC of each mode                ``dunajec_bf_MODE.sdc``            ``views``
pin order                       ``pin_order.csv``                  ``views``
damaged copies for the checks   ``bad/``                           ``views-bad``
==============================  =================================  ==============

MODE is ``wide``, ``narrow`` or ``shift`` for the SDC and ``wide`` or ``narrow``
for the Liberty models, and CORNER is ``slow``, ``typ`` or ``fast``. Every view
but the GDS begins with a comment that names the script that wrote it. The
netlists leave out the fill cells, which hold no devices.

=======  ===================================  ==================================  ==============
corner   cell libraries                       SRAM libraries                      RC
=======  ===================================  ==================================  ==============
slow     sg13g2_stdcell_slow_1p08V_125C       RM_IHPSG13_*_slow_1p08V_125C        nominal x1.11
typ      sg13g2_stdcell_typ_1p20V_25C         RM_IHPSG13_*_typ_1p20V_25C          nominal
fast     sg13g2_stdcell_fast_1p32V_m40C       RM_IHPSG13_*_fast_1p32V_m55C        nominal x0.89
=======  ===================================  ==================================  ==============

The abstract and the pin order are also committed, as views/dunajec_bf.lef and
views/pin_order.csv. ``make views`` rebuilds both byte for byte from the same
database, and sign-off's rebuilt check holds the committed copies to the ones in
build/views. After a new layout the two files are copied from build/views into
views/.

LEF abstract
------------

The abstract is a ``CLASS BLOCK`` macro of 2600.64 x 2177.28 um. Its 250 signal
pins are 0.2 x 0.72 um shapes at the die edge, on Metal2 along the north and south
edges and on Metal3 along the west edge. The east edge has no pin. VDD and VSS are
the TopMetal1 straps of the block's grid, 84 and 85 upright straps 2.2 um wide at a
30 um pitch, with the two upright sides of the core ring, 5 um wide. The chip
connects them from TopMetal2.

Metal1 to Metal5 and TopMetal1 are blocked over the whole outline, so the chip can
cross the block on TopMetal2 alone.

Each signal pin carries its antenna data: the gate area behind an input
(``ANTENNAGATEAREA``), the diffusion area of an output's driver
(``ANTENNADIFFAREA``), the area of the block's own metal and cuts from the pin to
that gate or driver, and the block's ratios at the pin. On run route_4's abstract we
checked once that every gate and diffusion area equals the sum over the cell pins on
the port's net, taken from the cell library's LEF, and the read-back checks on every
build that the areas are there. Most inputs drive one ``sg13g2_buf_1`` (0.1807 um2), the
clock ports drive their tree roots (1.45 to 1.76 um2), and every output has
0.7086 um2 of diffusion. The eight inputs that the block never reads
(``ahb_hburst``, ``ahb_hprot`` and ``ahb_htrans[0]``) reach no gate and have no gate
area. The chip's antenna check can therefore take the block's pins as they are,
with nothing added at the pins.

Parasitics
----------

The three SPEF files come from one OpenROAD session on the final DEF.
``extract_parasitics`` runs once with the platform's extraction rules
(``rcx_patterns.rules``), which hold a single nominal model, as the stock flow's
final report does. The typical file is that extraction as it is. For the slow
corner ``adjust_rc`` then scales resistance, ground capacitance and coupling
capacitance by 1.11, and for the fast corner by 0.89, since sign-off's corners lie
about 11% either side of nominal. Each adjustment scales the nominal extraction,
which the read-back confirms.

========  =======  ============  ============  ==================
corner    factor   nets          capacitance   resistors, summed
========  =======  ============  ============  ==================
slow      1.11     118,977       872.8 pF      23.65 Mohm
typ       1.0      118,977       786.3 pF      21.30 Mohm
fast      0.89     118,977       699.8 pF      18.96 Mohm
========  =======  ============  ============  ==================

Timed with these files and the delivered SDCs on run route_4's database, the worst
slack lies within 5 ps of sign-off's (build/views/work/slack_MODE.txt).

==========================  ============  ===========
slack                       these views   sign-off
==========================  ============  ===========
setup, wide, slow           +0.463 ns     +0.462 ns
setup, narrow, slow         +1.148 ns     +1.150 ns
setup, shift, slow          +0.484 ns     +0.484 ns
hold, every mode, fast      +0.072 ns     +0.067 ns
==========================  ============  ===========

The extraction that the layout flow's own reports use is another engine. It gives
823.7 pF over the same nets at nominal, 4.8% more than the typical SPEF. With the
typical SPEF and the netlist, OpenSTA finds 136 drivers without parasitics: the 128
unused read-data outputs of the readout macros' A ports and the eight unread AHB
inputs, none of which drives anything.

Timing models
-------------

Each Liberty model holds one cell, ``dunajec_bf``, in a library named
``dunajec_bf_MODE_CORNER``, with a pin for each of the 250 signal ports. Each is
written by its own timer session in which only that corner's cell and SRAM
libraries are loaded and only that corner's SPEF is read. With several corners
loaded, the fast model would take the slow corner's clock-to-output times and hide
hold misses at the top. All three SRAM macros have slow, typical and fast views in
the kit, so no macro needs the derate for a typical view alone.

The models are written from the mode's SDC without ``set_driving_cell``, because
the model writer counts the driving cell of a clock port into every arc. The top
must therefore set its own drivers on the block's inputs. The model writer also
leaves out path exceptions given with ``-to`` or ``-through``. At the ports of
``wide`` and ``narrow`` this affects only the 6.0 ns bound on ``scan_out[*]``, so
the models give those outputs plain clock-to-output arcs, which the top must bound
itself. The other such exceptions lie inside the block.

Constraints
-----------

``dunajec_bf_MODE.sdc`` stands alone. Each project file that the mode SDC sources is
inlined between a ``# source ..., inlined`` and a ``# end of ...`` comment, and
every comment is kept, the reasons of the exceptions among them. The line that
sources sign-off's helper is left out. Each ``at_mean_arrival`` is written out as
the clock and reference pin that it gave on the routed database with all three
corners loaded, and the file ends with ``set_propagated_clock [all_clocks]``.

======  ======  ==============================================================
mode    clock   reference pin
======  ======  ==============================================================
wide    fabric  ``u_ahb_slave.u_handshake_sync.stage1[1]$_DFF_PN0_/CLK``
narrow  fabric  ``u_ahb_slave.u_handshake_sync.stage1[1]$_DFF_PN0_/CLK``
shift   none
======  ======  ==============================================================

Sign-off times one corner a session, so its helper picks a pin for each corner
alone. Evaluated that way on run route_4's database with the SPEF above,
``at_mean_arrival`` takes the same pin at the slow corner and
``u_ahb_slave.hs_wdata[8]$_DFFE_PP_/CLK`` at the typical and fast corners, whose
arrival differs from the delivered pin's by 1.0 ps and 1.8 ps. The AHB budgets of
the delivered SDCs therefore lie within 2 ps of the ones that the block was signed
off to. Read with the same slow-corner SPEF, ``constraints/wide.sdc`` and
``dunajec_bf_wide.sdc`` gave the same worst setup and hold slack, and so did the
two ``shift`` files.

Pin order
---------

views/pin_order.csv lists every signal port in order along each edge, with its
side, its place in that order, its name, direction and layer, and the position of
its centre along the edge in um, counted from the die's south-west corner. The rows
run clockwise from the north-west corner: the north edge from west to east, then
the east, south and west edges. The block has 98 pins on the north edge, 21 on the
south edge and 131 on the west edge. VDD and VSS are not listed, since they are
the TopMetal1 straps of the abstract.

Read-back
---------

Each view is read back once by the tool that takes it, and ``make views`` fails on
any error or on a name that matches nothing.

===================  ===================================  =============================================
view                 read by                              fails on
===================  ===================================  =============================================
abstract, netlist    a layout session with the kit's      a port without a pin or a pin without a port,
                     LEFs, the abstract and the linked    a direction that differs, an input with loads
                     netlist                              and no gate area, an output without diffusion
                                                          area, supply pins off TopMetal1, a layer of
                                                          the block that is not blocked over the outline
SDC                  the timer, on the routed netlist     a name that matches nothing, no clock
                     with the slow libraries
Liberty models       the same timer session               a port without a pin of its direction, or a
                                                          pin that is no port
SPEF                 the timing model sessions, and a     a name that matches nothing, a corner whose
                     script that totals each file         nets differ or whose resistance or capacitance
                                                          is not the typical one times its factor
GDS                  KLayout                              a top cell other than ``dunajec_bf`` alone, an
                                                          outline that differs from the abstract's, a
                                                          final GDS older than the final database
pin order            a script, against the abstract       a signal pin left out or listed twice, or on
                                                          another side, layer or position
first lines          the same script                      a view that does not say it is generated
===================  ===================================  =============================================

``make views-bad`` damages a copy of each kind of view and passes only when every
read-back fails on its copy: a pin renamed in the abstract, a port renamed in the
``wide`` SDC, a pin renamed in the typical ``wide`` model read between the slow and
fast ones, an SDC without its first line, the typical SPEF in place of the slow
one, an SRAM's GDS in place of the block's, a row left out of the pin order, and a
database newer than the GDS.

Some things are not checked. The netlist with supply pins is checked only for its
first line, and no timer reads it. The models are not compared with flat timing of
the netlist and SPEF. The ratios in the abstract's antenna data are the writer's
own and were not compared with the kit's antenna deck. The GDS is known to be the
current one only by its date against the database's.
