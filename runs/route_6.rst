Release database: scan pins against the mean arrival, and the clock tree measured at the slow corner's RC
=========================================================================================================

Run route_6 is the flow of commit 370e7af and later (RTL of commit 0d64149, the
freeze): the clock tree of run route_5 (divider path sized, tree built from buffers
of drive 8 and 16) and the scan pin delays counted from the mean scan arrival. The
database that was signed off is the one that `make signoff` built from a clean clone
of commit 616196e with build/ empty. The flow took about 7 minutes at eight threads,
the views 3 minutes, the whole sign-off 41 minutes (``-j 8``, with ``--record``,
which renewed runs/signoff.csv) and the own checks about 15 minutes. The final DEF is
byte for byte the one built earlier in the working copy, on which a first whole
sign-off had failed only the rebuilt check (an abstract not yet renewed) and the
record check (figures that had moved from run route_4's).

Report
------

::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 27 s
    PASS  structure    7 of 7 items passed, 81 s
    PASS  antenna      1 of 1 items passed, 275 s
    PASS  equiv        6 of 6 items passed, 292 s
    PASS  grid         7 of 7 items passed, 312 s
    PASS  placement    3 of 3 items passed, 331 s
    PASS  bench        18 of 18 items passed, 339 s
    PASS  crossings    13 of 13 items passed, 522 s
    PASS  coverage     3 of 3 items passed, 812 s
    PASS  parasitics   3 of 3 items passed, 909 s
    PASS  electrical   28 of 28 items passed, 910 s
    PASS  corners      15 of 15 items passed, 918 s
    PASS  slack        60 of 60 items passed, 919 s
    PASS  power        5 of 5 items passed, 1654 s
    PASS  lvs          12 of 12 items passed, 1693 s
    PASS  macros       15 of 15 items passed, 2028 s
    PASS  drc          3 of 3 items passed, 2075 s
    PASS  ir           2 of 2 items passed, 2192 s
    PASS  gatesim      24 of 24 items passed, 2217 s
    PASS  rtl          7 of 7 items passed, 2316 s
    PASS  routing      6 of 6 items passed, 2338 s
    PASS  exceptions   3 of 3 items passed, 2390 s
    PASS  clocks       21 of 21 items passed, 2390 s
    PASS  constrained  26 of 26 items passed, 2391 s
    PASS  sdc          35 of 35 items passed, 2391 s
    PASS  mutants      2 of 2 items passed, 2454 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dunajec_bf: 30 passed; not applicable: frozen, levels, faults, record

The project's own checks on the same database (``scripts/check.sh own``), and the
views' bad inputs, which ``make signoff`` runs after them::

    PASS routed (24 s)
    PASS floorplan (3 s)
    PASS floorplan-bad (2 s)
    PASS clock-insertion-bad (4 s)
    MISS clock-insertion, listed in signoff/pending as clock_insertion:
    PASS scan-shift (18 s)
    PASS scan-shift-bad (15 s)
    PASS reset-xcheck (1 s)
    PASS reset-xcheck-bad (2 s)
    PASS reset-xcheck-netlist
    PASS mode-switch (690 s)
    PASS mode-switch-bad (6 s)
    11 passed, 0 failed
    views-bad: every damaged view failed its read-back, as it should (eight damaged copies)

The clock insertion check is a listed miss (signoff/pending): ``core_n`` 3.004 ns
against 3.0 ns. The mode-switch run passed all four seeds with 17 dump maps each and
a shortest phase of 3.054 ns at the rate mux output.


Release run
-----------

``make release`` (``signoff run signoff/dunajec_bf.toml --release``) ran on the same
database from a clean clone of commit 641b278, which adds records and documents to
commit 616196e, with the build folder of the run above. It built nothing again and
compared the figures with the renewed runs/signoff.csv. It took 57 minutes on seven
cores (``-j 6``) beside a CI run::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 26 s
    PASS  structure    7 of 7 items passed, 94 s
    PASS  antenna      1 of 1 items passed, 324 s
    PASS  grid         7 of 7 items passed, 406 s
    PASS  equiv        6 of 6 items passed, 466 s
    PASS  placement    3 of 3 items passed, 467 s
    PASS  crossings    13 of 13 items passed, 660 s
    PASS  electrical   28 of 28 items passed, 1091 s
    PASS  parasitics   3 of 3 items passed, 1095 s
    PASS  corners      15 of 15 items passed, 1100 s
    PASS  slack        60 of 60 items passed, 1102 s
    PASS  bench        18 of 18 items passed, 1138 s
    PASS  coverage     3 of 3 items passed, 2068 s
    PASS  exceptions   3 of 3 items passed, 2267 s
    PASS  clocks       21 of 21 items passed, 2269 s
    PASS  constrained  26 of 26 items passed, 2269 s
    PASS  sdc          35 of 35 items passed, 2269 s
    PASS  lvs          12 of 12 items passed, 2401 s
    PASS  routing      6 of 6 items passed, 2707 s
    PASS  macros       15 of 15 items passed, 2920 s
    PASS  gatesim      24 of 24 items passed, 2976 s
    PASS  drc          3 of 3 items passed, 3007 s
    PASS  power        5 of 5 items passed, 3008 s
    PASS  mutants      2 of 2 items passed, 3266 s
    PASS  rtl          7 of 7 items passed, 3372 s
    PASS  ir           2 of 2 items passed, 3388 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS dunajec_bf: 31 passed; not applicable: frozen, levels, faults

Results
-------

Sign-off's slack by mode and corner (ns):

=======================  =======  =======  =======
figure                   wide     narrow   shift
=======================  =======  =======  =======
setup slack, slow        0.484    1.211    0.596
setup slack, typical     2.521    2.521    2.622
setup slack, fast        2.640    2.640    3.712
hold slack, slow         0.236    0.236    0.236
hold slack, typical      0.132    0.132    0.132
hold slack, fast         0.072    0.072    0.072
=======================  =======  =======  =======

Total negative slack is 0 in every mode and corner.

=================================  ==============
figure                             this run
=================================  ==============
synthesized cells                  90,867
cells placed and routed            119,799
cell area, routed (um2)            2,815,363
core / die (um)                    2540.16 x 2116.80 / 2600.64 x 2177.28
utilization, routed (%)            67.8
router violations, DRC markers     0, 0
wire length (m)                    5.87
power, W workload (mW)             230.3 (clock 57.7)
static IR drop (%)                 0.065
coverage, lines / branches (%)     99.5 / 99.0
mutants caught (%)                 90 (control logic 100)
=================================  ==============

Worst paths
-----------

The five worst setup paths of each mode at the slow corner and the five worst hold
paths at the fast corner, from sign-off's timing reports (``scripts/worst_paths.py``;
register names without their cell suffix):

::

    setup wide slow_1p08V_125C
      +0.484  u_reg_bank.access_addr[0] (core_w) -> u_weight_gen.u_model_ram.u_macro (core_w)
      +0.484  u_reg_bank.access_addr[0] (core_w) -> u_weight_gen.u_model_ram.u_macro (core_w)
      +0.484  u_reg_bank.access_addr[0] (core_w) -> u_weight_gen.u_model_ram.u_macro (core_w)
      +0.500  u_sample_ingress.slot_phase[0] (core_w) -> g_unit[1].u_beam_unit.product_i[15][9] (core_w)
      +0.501  u_sample_ingress.slot_phase[0] (core_w) -> g_unit[1].u_beam_unit.product_i[15][8] (core_w)
    setup narrow slow_1p08V_125C
      +1.210  g_beam[1].u_code_gen.step_shadow[14] (core_n) -> scan_out[4] (output port) (max delay)
      +1.310  g_unit[0].u_lag_corr.g_lag[27].u_cell.accumulator_q[2][18] (core_n) -> scan_out[3] (output port) (max delay)
      +1.437  g_beam[6].u_code_gen.use_valid (core_n) -> scan_out[5] (output port) (max delay)
      +1.531  g_unit[1].u_beam_unit.g_bank[0].g_beam[0].g_element[2].weight[3] (core_n) -> scan_out[6] (output port) (max delay)
      +1.590  g_unit[1].u_lag_corr.g_lag[9].u_cell.accumulator_i[0][7] (core_n) -> scan_out[1] (output port) (max delay)
    setup shift slow_1p08V_125C
      +0.596  rst_core_n (input port) -> g_unit[0].u_lag_corr.g_lag[11].u_cell.dump_q[1][10] (scan) (max delay)
      +0.596  rst_core_n (input port) -> g_unit[0].u_lag_corr.g_lag[11].u_cell.dump_q[2][9] (scan) (max delay)
      +0.596  rst_core_n (input port) -> g_unit[0].u_lag_corr.g_lag[11].u_cell.dump_q[1][9] (scan) (max delay)
      +0.597  rst_core_n (input port) -> g_unit[0].u_lag_corr.g_lag[11].u_cell.dump_q[2][10] (scan) (max delay)
      +0.597  rst_core_n (input port) -> g_unit[0].u_lag_corr.g_lag[11].u_cell.dump_q[1][14] (scan) (max delay)
    hold wide fast_1p32V_m40C
      +0.072  u_clock_reset.u_smp_fifo_reset.u_sync.stage1 (sample) -> u_clock_reset.u_smp_fifo_reset.u_sync.stage2 (sample)
      +0.072  u_clock_reset.u_smp_reset.u_sync.stage1 (sample) -> u_clock_reset.u_smp_reset.u_sync.stage2 (sample)
      +0.073  u_clock_reset.u_fab_reset.u_sync.stage1 (fabric) -> u_clock_reset.u_fab_reset.u_sync.stage2 (fabric)
      +0.073  u_clock_reset.u_core_reset.u_sync.stage1 (core_w) -> u_clock_reset.u_core_reset.u_sync.stage2 (core_w)
      +0.073  g_unit[1].u_lag_corr.g_lag[28].u_cell.dump_i[3][15] (core_w) -> g_unit[1].u_lag_corr.g_lag[29].u_cell.dump_i[0][8] (core_w)
    hold narrow fast_1p32V_m40C
      +0.072  u_clock_reset.u_smp_fifo_reset.u_sync.stage1 (sample) -> u_clock_reset.u_smp_fifo_reset.u_sync.stage2 (sample)
      +0.072  u_clock_reset.u_smp_reset.u_sync.stage1 (sample) -> u_clock_reset.u_smp_reset.u_sync.stage2 (sample)
      +0.073  u_clock_reset.u_fab_reset.u_sync.stage1 (fabric) -> u_clock_reset.u_fab_reset.u_sync.stage2 (fabric)
      +0.073  u_clock_reset.u_core_reset.u_sync.stage1 (core_n) -> u_clock_reset.u_core_reset.u_sync.stage2 (core_n)
      +0.073  g_unit[1].u_lag_corr.g_lag[28].u_cell.dump_i[3][15] (core_n) -> g_unit[1].u_lag_corr.g_lag[29].u_cell.dump_i[0][8] (core_n)
    hold shift fast_1p32V_m40C
      +0.072  u_clock_reset.u_smp_fifo_reset.u_sync.stage1 (scan) -> u_clock_reset.u_smp_fifo_reset.u_sync.stage2 (scan)
      +0.072  u_clock_reset.u_smp_reset.u_sync.stage1 (scan) -> u_clock_reset.u_smp_reset.u_sync.stage2 (scan)
      +0.073  u_clock_reset.u_fab_reset.u_sync.stage1 (scan) -> u_clock_reset.u_fab_reset.u_sync.stage2 (scan)
      +0.073  u_clock_reset.u_core_reset.u_sync.stage1 (scan) -> u_clock_reset.u_core_reset.u_sync.stage2 (scan)
      +0.073  u_clock_reset.u_fab_core_reset.u_sync.stage1 (scan) -> u_clock_reset.u_fab_core_reset.u_sync.stage2 (scan)

- ``wide`` setup is limited by the beam model macro's address from the register
  bank's access register, and next by the sample slot phase into the products of
  beam unit 1, both long paths across the block from the north edge and the FIFO.
- ``narrow`` setup at the core registers has the 12.218 ns period and is not close.
  Its worst paths are the 6.0 ns bound on ``scan_out``, which outside test only
  observes the last flop of each chain.
- ``shift`` setup is limited by ``rst_core_n``, which with ``scan_mode`` high reaches
  the registers directly and is bounded by 6.0 ns like the other asynchronous
  inputs.
- Hold at the fast corner is limited by the two-flop reset synchronizers, whose
  second stage sits beside the first with no logic between them, and by the dump
  chain between neighbouring lag cells.

Clock insertion
---------------

The project's check now judges the limits with the slow corner's parasitics (the
views' slow SPEF, whose capacitance is 1.12 times nominal as in sign-off) where it
had used the layout tool's nominal extraction. Late arrival with the 5% derate:

========  =========================  =========================  ===========
clock     run route_4                run route_6                limit
========  =========================  =========================  ===========
core_w    2.496, skew 0.312          2.454, skew 0.216          3.0 / 0.6
core_n    3.102, skew 0.312          3.004, skew 0.216          3.0 / 0.6
sample    (not measured)             1.579, skew 0.034          2.7 / 0.5
fabric    (not measured)             1.124, skew 0.080          2.7 / 0.5
========  =========================  =========================  ===========

At nominal RC the same trees read 2.956 and 2.865 ns for ``core_n``, so run
route_4's "44 ps to spare" was a miss of 102 ps at the slow corner, and run route_6
misses by 4 ps. The latest ``core_n`` register is a weight register of beam unit 0
behind its clock gate (specification, "Clock insertion budget", gives the path).
Sign-off's own mean arrival of ``core_n`` at the slow corner is 2.744 ns, without
the derate.

Trials on run route_6's placement, each routed and measured against run route_6's
2.865 ns at nominal RC, or its 3.004 ns at the slow corner's RC where the row says so:

===============================================  ==========  ==============================
trial                                            core_n      result
===============================================  ==========  ==============================
non-default rule on every level above the leaves 2.864 ns    no gain
(the builder's own, ``-apply_ndr full``)
double width and spacing on Metal4 and Metal5    2.885 ns    later
for every clock net above the leaves
copies of clock gates allowed                    unchanged   the builder made no copy
(judged at the clock tree stage)
the 97 latest clock gates moved up one level     3.063 ns    later, skew 0.373 ns
(slow corner's RC)
skew bound of the builder 0.15 ns, not 0.25      3.216 ns    later
(slow corner's RC)
trunk of one buffer, not two                     3.124 ns    later, skew 0.165 ns
(slow corner's RC)
===============================================  ==========  ==============================

None gained, so the flow keeps run route_5's tree. The stronger tree of run route_5
costs clock power: 57.7 mW against 42.4 mW in the W workload.

Not checked
-----------

- The kit's extra DRC rules and the density rules (left out by sign-off for a design of
  over 10,000 cells); no metal or active density fill.
- IR drop is static, fed over all TopMetal1 supply pins at once.
- 586 of 93,863 compare points of the rtl check rest on random cycles.
- The hold false path into the rate mux's first synchronizer stages rests on an
  argument and the clock and reset unit test (runs/route_4.rst).
- Gate simulation and the mode-switch run are at zero delay.
