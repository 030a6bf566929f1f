ECO: the stream-fault interrupt (revision 0x02)
===============================================

Run eco_11 is the first functional ECO on a routed database: release 1.4's final
database (run route_10) with ``CTRL.FAULT_IRQ_EN`` added, which makes revision 0x02.
The frozen RTL (commit 0d64149), the flow's scripts, the bench and the model stay as
they are, and ``make`` still builds run route_10's final DEF byte for byte. The
change is three patches in eco/ that make applies to copies in build/eco/src, and one
layout stage, eco/fault_irq.tcl, on the routed database.

Reason
------

After any stream fault the core clears every beam's alignment, so no epoch is
accepted and no map is published until the host reloads every beam. In revision 0x01
``irq`` is ``IRQ_EN`` and ``MAP_READY`` only, so a host that waits on the interrupt
is never told of the fault and waits without bound, unless it polls ``STATUS``.
Revision 0x02 adds ``CTRL[6]`` ``FAULT_IRQ_EN`` (reset 0), with which any of the
sticky flags ``STATUS[4:0]`` raises ``irq``, and reads 0x02 in ``ID[7:0]`` (interface
specification, "Registers" and "Revisions").

The patch
---------

=========================  ==================================================================
patch                      change
=========================  ==================================================================
eco/reg_bank.patch         ``VERSION`` 0x02; the register ``fault_irq_en``, written from
                           ``CTRL[6]`` with the other CTRL fields and read back as bit 6; the
                           interrupt level ``(irq_en && map_ready) || (fault_irq_en && |sticky)``
eco/dunajec_model.patch    the model's ID version 0x02 and CTRL bit 6; the version is a
                           parameter, so that its tests still regenerate the case files of
                           revision 0x01 byte for byte (74 tests pass on the copy)
eco/dunajec_bf_tb.patch    the bench of revision 0x02, below
=========================  ==================================================================

The bench copy changes only what the revision moves, and adds tests:

- The ID version: ``VERSION`` is 0x02 in the bench's six ID checks, and an ID read of
  a case file, written for revision 0x01, is compared with 0x02. The check stays
  exact.
- The CTRL read-back: a write of ``0xFFFFFFC0`` now reads bit 6 back, and the mask of
  the IDLE and BUSY write check grows from 0x3F to 0x7F (stricter).
- The bench's interrupt reference: a shadow of ``FAULT_IRQ_EN``, cleared by a core
  reset, and a term that lets ``irq`` stand high while it is set and for 8 fabric
  edges after it clears, in the rules "irq high with CTRL.IRQ_EN clear", the
  ``MAP_RELEASE`` rule and the fall rule. A CTRL write that sets bit 6 counts from
  the sample at which it ends, since ``irq`` can rise at that edge. With
  ``FAULT_IRQ_EN`` at 0 each rule is as strict as before.
- The ``+test=ahb`` run, after its AHB test, runs four fault interrupt tests, each
  from a reset of all three domains, and the run's time limit grows for them. The
  sign-off bench allows twelve runs, which the design already has, so the tests join
  an existing run rather than four new ones:

  - every fault class with ``FAULT_IRQ_EN`` set (overflow, underflow, missing
    strobe, ``rst_smp_n``, rate switch W to N and N to W, ``ENABLE`` cleared) raises
    ``irq`` within its bound and shows exactly its flag; clearing it drops ``irq``
    within 4 fabric cycles, and clearing one of two flags keeps it high;
  - with ``FAULT_IRQ_EN`` clear a fault sets its flag and ``irq`` follows
    ``MAP_READY`` alone; setting and clearing ``FAULT_IRQ_EN`` over a set flag moves
    ``irq`` within 4 fabric cycles;
  - a write of 1 to clear ``FIFO_RESET`` against a ``rst_smp_n`` fall swept from 3
    core edges before to 3 after the write's edge: the flag stays set from the same
    edge on and clears before it;
  - each reset alone with a flag and ``FAULT_IRQ_EN`` set, and an access in the first
    cycle after it ends.

Every run of the bench passes on the patched RTL. With the release RTL the patched
``ahb`` run fails at its first ID check, and with only the version moved the new
tests fail on their bounds ("irq not 1 69.8 ns after the STATUS read after a fast
sample clock, the limit is 64.4 ns"). Eleven hand-made mutants of the new logic were
each caught (the interrupt ignoring ``RESTART`` or ``OVERFLOW``, the bit not reset
or reset to 1, not read back, the fault term not gated or gated by ``IRQ_EN``, AND
for OR, the pulse in place of the flag, the bit written from bit 7, and a clear that
wins over a new fault).

How the patch netlist was made
------------------------------

The patched copy was synthesized as the release is (``build/eco/synth.v``, 90,878
cells for 90,867), and sign-off's equiv and rtl checks compare the ECO's netlist with
it and with the patched RTL. The layout patch was made by hand rather than by copying
the changed registers' fan-in cones from that netlist. The cones of ``read_data[0]``,
``[1]`` and ``[6]`` are the whole read multiplexer of the register bank and the model
memory, which synthesis had built anew, so copying them would have replaced hundreds
of placed cells; the change itself is a version constant, one field and one term. The
script finds every object by query and adds 13 cells:

- ``u_reg_bank.fault_irq_en$_DFFE_PN0P_`` (``sdfrbpq_1``, named as synthesis names the
  register) with a ``mux2_1`` on its D input, whose select is the CTRL write select
  that ``IRQ_EN``'s multiplexer uses (traced from ``IRQ_EN``'s D pin);
- a decode of a register read of index 0 or 1 in the ACCESS state from the access
  registers (two ``nor4_1``, ``and3_1``, ``nor2b_1``, ``and2_1``);
- ``read_data[0]`` cleared and ``read_data[1]`` set on an ID read (``nor2b_1``,
  ``or2_1``), and ``read_data[6]`` loaded with ``FAULT_IRQ_EN`` on a CTRL read
  (``a21o_1``), each between the old D net and the register;
- the interrupt level's fault term (``or4_1``, ``or2_1``, ``a21o_1``) between the old
  D net and ``irq_level``.

Where the cells went
--------------------

Each cell took the free site nearest to the register that it feeds, or to the middle
of its inputs' drivers, in a run of fillers of its row; only the fillers under it were
removed (29, of which 26 fill the rest of the cut gaps again as ``ECO_FILLER_*``). No
other cell moved. Each cell lies 0.2 to 16.8 um from its target; doc/eco_cells.png
shows them with the nets whose pins changed, over the register bank:

.. image:: ../doc/eco_cells.png

Scan and clock
--------------

The new flop is a scan flop on chain 7, one of the three chains of 3,734 flops,
between ``u_reg_bank.irq_en`` and ``u_weight_gen.load_target[0]``, the core pair of
the shortest chains nearest to it. Chains 0 to 4 and 7 now hold 3,735 flops and chains 5 and
6 hold 3,734, and ``make scan-shift`` shifts all eight. Its clock pin
joins ``clknet_leaf_151_core_clock_tap_1_3``, the leaf of ``IRQ_EN``, which had 7
sinks. Its reset and scan enable come from the nearest register bank flop whose net
has room under the fanout limit of 8: the first run took ``IRQ_EN``'s reset net,
which then drove 9 pins and failed sign-off's electrical check, so the script now
looks for room. The distribution and the local trees were not rebuilt.

Routing
-------

The router's incremental session opened before the edits, the wires of the 38 nets
whose pins changed or that are new were destroyed, and the router routed them again
with every other wire loaded. The stage took 13 s at 8 threads and leaves no
marker, open or antenna violation. ``scripts/eco_nets.py`` compares the NETS of the two
DEFs:

=========================================  =====  ==============================================
class                                      nets   cause
=========================================  =====  ==============================================
new nets                                   13     the patch
nets whose pins changed                    25     the patch: old D nets, register outputs that
                                                  feed new cells, the select, the clock leaf,
                                                  reset, scan enable and scan input nets
nets that the patch does not touch         6      the router moved a few segments of neighbours
                                                  next to the new cells to reach their pins:
                                                  ``_028698_``, ``net17159``, ``net21978``,
                                                  ``net33035``, ``u_reg_bank.load_at[0]`` and
                                                  the leaf ``clknet_leaf_122_core_clock_tap_2_3``
                                                  (3 um of Metal2 and Metal3 by
                                                  ``eco_cell_index_high_zero``)
=========================================  =====  ==============================================

That is 44 nets rerouted, 0.036% of the block's 123,216. No wire of the core clock
distribution moved (trunk, hub, nodes and tap nets), and the two leaf nets above are
local-tree leaves.

Sign-off
--------

signoff/dunajec_bf_eco.toml includes the locked limits unchanged and the settings that
it shares with release 1.4's configuration (signoff/dunajec_bf.common.toml). It reads
the ECO's DEF and GDS, takes ``files.synth`` from the synthesis of the patched RTL and
the design description from the patched copies (build/eco/design.json), and holds the
ECO's own targets as goals. Its ``[frozen]`` table starts from release 1.4's final DEF
as make builds it and keeps ports, placement, clock tree, pins, pin order and outline.
``except`` names the new flop alone: sign-off counts no filler, so the 29 fillers
under the new cells are no removed cell of its figures, and the bound of 100 added
cells needs no allowance for them.

``make signoff SIGNOFF_FLAGS="--record -j 8"`` from a clean clone of commit 2a06e43,
build/ empty, rebuilt run route_10's final DEF byte for byte (sha256 bef46f8b...),
applied the ECO (final DEF sha256 6292ff4c..., the same as the working build) and ran
the whole sign-off with the kit's extra DRC rules::

    PASS  frozen       7 of 7 items passed, 341 s
    ERROR equiv        5 of 6 items passed, 2995 s
            error registers: 258 of 29899 registers' next states are undecided:
            g_unit[0].u_beam_unit.product_i[0][3], ... and 253 more
    PASS  rtl          7 of 7 items passed, 2481 s
    PASS  drc          3 of 3 items passed, 5725 s
    PASS  goals        8 of 8 items passed, 0 s
    figures: ... synth_cells=90878 ... power_mw=231.11 period_ns=6.109
             setup_slack_ns=0.16972 hold_slack_ns=0.066874 ...
    SIGNOFF FAIL dunajec_bf_eco (not signed off): 30 passed; failed: equiv;
             not applicable: levels, faults, record

Thirty checks passed, the frozen one judged (not N/A) and drc with 862 rules and no
marker. The equiv check compares the ECO's netlist with the synthesis of the patched
RTL. The ECO's netlist keeps release 1.4's synthesized logic, and the new synthesis
built the multipliers of beam units 0 and 1 in another structure (132 ``product_i``
and 126 ``product_q`` bits), which the check's search, stopped at 50,000 conflicts a
point, leaves undecided. Synthesis rebuilds a flat design as a whole once its text
changes, and its build cache takes a flat design only if its logic is unchanged, so
no setting of the release flow keeps those multipliers. The project's own proof
(``make eco-equiv``) proves the ECO's netlist equal to the patched RTL in full, and
sign-off's rtl check, which compares the same netlist with the patched RTL, passes.
The item stands in signoff/pending as a ``tool:`` row, and release 1.5 is not signed
off. ``make release`` was not run, since its bars allow nothing open.

The own checks then ran on the same database. Routed checks, floorplan and scan
targets, clock insertion, scan shift through all eight chains and the bad inputs of
each passed. The four-state reset runs failed: their bench (tests/reset_xcheck_tb.sv,
the project's own) reads ID and expected version 0x01 ("ID reads 0x44420802, expected
0x44420801"). Commit b401f73 gives it the version through a patch to its copy, like
the bench, and both runs then passed, on the patched RTL and on the ECO's netlist,
in the working tree whose ECO netlist and DEF are byte for byte the clean clone's.
The mode-switch simulation passed at four seeds (shortest phase 3.054 ns, 17 dump maps
each), after a build of the ECO's netlist with the patched bench that took about 43 of
its 45 minutes. The proof against the release RTL passed as ``make
eco-equiv-unpatched`` (209 s), and every damaged view failed its read-back. The own
checks ended 13 passed, 2 failed (the two reset runs above), and the whole target took
153 minutes. The proof against the patched RTL passed as ``make eco-equiv`` in the
working tree on the same netlist.

Equivalence against the release RTL
-----------------------------------

``make eco-equiv-unpatched`` runs the ECO's netlist's proof against the release RTL
and holds each failure to the points that the patch changes
(``scripts/equiv_points.py``, which failed once on a wrong expectation):

- whole design: the designs differ at ``irq``; the only register of the netlist
  without a partner is ``u_reg_bank.fault_irq_en`` (the lockup latches aside);
- with ``irq`` taken off: they differ at ``ahb_hrdata[0]``, at the next states of
  ``u_reg_bank.read_data[0]`` and ``read_data[1]`` (the version bits), and the proof
  names ``eco_cell_read_id`` as the suspect cell.

Bit 6 of CTRL (``read_data[6]``) is not shown by a run of its own: the registers start
free, so an ID read stays possible whatever inputs are held, and the proof stops at
the version bits first. Since the proof against the patched RTL passes, the netlist
differs from the release RTL exactly where the patched RTL does.

Before and after
----------------

======================================  =========================  =========================
figure                                  route_10                   eco_11
======================================  =========================  =========================
cells added, removed, resized, moved    \-                         13, 0, 0, 0
nets rerouted                           \-                         44 of 123,216
placed cells                            125,623                    125,636
cell area                               2,892,841 um2              2,893,043 um2
wire length                             5.980 m                    5.982 m
setup slack wide, slow / typ / fast     +0.170/+2.322/+2.640       +0.170/+2.322/+2.640
setup slack narrow, slow / typ / fast   +1.449/+2.521/+2.640       +1.449/+2.521/+2.640
setup slack shift, slow / typ / fast    +0.260/+2.477/+3.669       +0.260/+2.477/+3.669
setup slack capture, slow / typ / fast  +14.355/+17.436/+18.003    +14.355/+17.436/+18.003
hold slack, slow / typ / fast (all)     +0.227/+0.126/+0.067       +0.227/+0.126/+0.067
core_w insertion, skew                  2.260, 0.264 ns            2.260, 0.264 ns
core_n insertion, skew                  2.811, 0.264 ns            2.811, 0.264 ns
sample insertion, skew                  1.486, 0.037 ns            1.486, 0.037 ns
fabric insertion, skew                  1.145, 0.152 ns            1.145, 0.152 ns
W workload, whole run (clock)           231.1 (59.7) mW            231.1 (59.7) mW
N / W clock power over the windows      0.504 (W 60.2, N 30.4 mW)  0.505 (W 60.2, N 30.4 mW)
static IR drop VSS / VDD                0.081 / 0.071%             0.081 / 0.071%
DRC markers (862 rules), LVS            0, clean                   0, clean
======================================  =========================  =========================

Timing is sign-off's; insertion and skew are ``make clock-insertion``'s at the slow
corner. The new cells' paths are far from the worst: the worst paths of every mode
and corner are the release's, and the new flop on ``IRQ_EN``'s leaf and the 3 um
moved on leaf ``clknet_leaf_122_core_clock_tap_2_3`` changed no insertion or skew to
the picosecond.

What failed or went unchecked
-----------------------------

- Sign-off's equiv check, as above: release 1.5 is not signed off. Further syntheses
  of the patched RTL are in run eco_12.
- The first layout run took ``IRQ_EN``'s reset net for the new flop, which drove 9
  pins against the fanout limit of 8; sign-off's electrical check failed on it before
  the script learnt to look for room.
- The bench's four extra runs were refused by the design check (at most 12 runs), so
  the fault interrupt tests moved into the ``ahb`` run.
- The first sign-off's own checks failed in the four-state reset runs, as above.
- ``make release`` and ``make density`` were not run on the ECO's database (density
  and the release bars: run eco_12).
- The mode-switch build took about 43 minutes, so CI, which runs it, takes longer than
  the 30 minutes aimed at; CI's time on the ECO was not measured here (run eco_12:
  4,236 s on commit ebf797f, 39 minutes once the build compiles without
  optimization).
- The bound of ``irq`` from the ``rst_smp_n`` pin rests on a derivation, and the
  frozen bench's check "irq high with CTRL.IRQ_EN clear" has a same-edge race that
  does not fire at the specified period (closest 0.27 ns) but fires at core periods
  of 6.0 and 6.2 ns in the ``ahb`` run.
