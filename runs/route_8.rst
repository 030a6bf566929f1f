Release database: clock power recovered at the core clock's insertion
=====================================================================

Run route_8 is the flow of commit e4bb415 and later (RTL of commit 0d64149, the
freeze): run route_7's flow, with two changes in the clock tree stage.

- Each clock gate of the core tree gets copies for groups of at most six registers
  within 50 um (route_7: four within 30 um), and the gates of the sample tree get
  none. 2,708 copies of the 378 gates, against 5,182.
- A power recovery step after the tree: each buffer of the ungated core tree, leaves
  first and the earliest first within a level, takes the smallest of drives 16, 8, 4
  and 2 whose sinks still arrive no later than the tree's latest sink did before the
  step, with at most 0.18 ns of slew at its sinks at the slow corner. 2,045 of the
  2,654 ungated core buffers were resized (1,774 to drive 2, 271 to drive 4).

Placement is run route_7's (and run route_6's), byte for byte. The database that was
signed off is the one that ``make signoff SIGNOFF_FLAGS="--record -j 8"`` built from a
clean clone of commit 925924f with build/ empty; its final DEF is byte for byte the
one that the working copy built, and the one of trial A5 below. The flow took about
3 minutes at eight threads, the views 2 minutes, and the whole of ``make signoff``
(synthesis to GDS, views, sign-off, own checks, views' bad inputs) 43 minutes.

Report
------

::

    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      2 of 2 items passed, 0 s
    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 15 s
    PASS  structure    7 of 7 items passed, 50 s
    PASS  equiv        6 of 6 items passed, 145 s
    PASS  bench        18 of 18 items passed, 175 s
    PASS  placement    3 of 3 items passed, 184 s
    PASS  antenna      1 of 1 items passed, 234 s
    PASS  crossings    13 of 13 items passed, 303 s
    PASS  grid         7 of 7 items passed, 406 s
    PASS  coverage     3 of 3 items passed, 411 s
    PASS  parasitics   3 of 3 items passed, 750 s
    PASS  electrical   28 of 28 items passed, 751 s
    PASS  corners      15 of 15 items passed, 753 s
    PASS  slack        60 of 60 items passed, 755 s
    PASS  lvs          12 of 12 items passed, 955 s
    PASS  power        5 of 5 items passed, 1001 s
    PASS  drc          3 of 3 items passed, 1298 s
    PASS  clocks       21 of 21 items passed, 1472 s
    PASS  exceptions   3 of 3 items passed, 1472 s
    PASS  constrained  26 of 26 items passed, 1472 s
    PASS  sdc          35 of 35 items passed, 1472 s
    PASS  ir           2 of 2 items passed, 1490 s
    PASS  macros       15 of 15 items passed, 1513 s
    PASS  gatesim      24 of 24 items passed, 1536 s
    PASS  rtl          7 of 7 items passed, 1650 s
    PASS  mutants      2 of 2 items passed, 1744 s
    PASS  routing      6 of 6 items passed, 1747 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dunajec_bf: 30 passed; not applicable: frozen, levels, faults, record

The project's own checks on the same database (``scripts/check.sh own``), and the
views' bad inputs, which ``make signoff`` runs after them::

    PASS routed (14 s)
    PASS floorplan (1 s)
    PASS floorplan-bad (1 s)
    PASS clock-insertion-bad (2 s)
    PASS gate-copies-bad (2 s)
    PASS clock-insertion
    PASS scan-shift (11 s)
    PASS scan-shift-bad (10 s)
    PASS reset-xcheck (0 s)
    PASS reset-xcheck-bad (1 s)
    PASS reset-xcheck-netlist
    PASS mode-switch (422 s)
    PASS mode-switch-bad (4 s)
    13 passed, 0 failed
    views-bad: every damaged view failed its read-back, as it should (eight damaged copies)

No own check is a listed miss: signoff/pending is empty. The mode-switch run passed
all four seeds with 17 dump maps compared each, against a phase limit of 3.054 ns at
the rate mux output. ``make signoff`` ended with status 0 after 43 minutes.

Release run
-----------

``make release`` (``signoff run signoff/dunajec_bf.toml --release``) ran on the same
database from a clean clone of commit 161505c, which adds this record, the renewed
runs/signoff.csv and the documents to commit 925924f, with the build folder of the run
above. It built nothing again and compared the figures with the renewed
runs/signoff.csv. It took 22 minutes, beside a CI run::

    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      2 of 2 items passed, 0 s
    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 14 s
    PASS  structure    7 of 7 items passed, 65 s
    PASS  antenna      1 of 1 items passed, 94 s
    PASS  placement    3 of 3 items passed, 107 s
    PASS  grid         7 of 7 items passed, 108 s
    PASS  bench        18 of 18 items passed, 119 s
    PASS  equiv        6 of 6 items passed, 250 s
    PASS  crossings    13 of 13 items passed, 395 s
    PASS  coverage     3 of 3 items passed, 431 s
    PASS  parasitics   3 of 3 items passed, 463 s
    PASS  electrical   28 of 28 items passed, 464 s
    PASS  corners      15 of 15 items passed, 472 s
    PASS  slack        60 of 60 items passed, 473 s
    PASS  macros       15 of 15 items passed, 487 s
    PASS  power        5 of 5 items passed, 973 s
    PASS  gatesim      24 of 24 items passed, 1016 s
    PASS  routing      6 of 6 items passed, 1127 s
    PASS  constrained  26 of 26 items passed, 1148 s
    PASS  clocks       21 of 21 items passed, 1148 s
    PASS  exceptions   3 of 3 items passed, 1148 s
    PASS  sdc          35 of 35 items passed, 1149 s
    PASS  mutants      2 of 2 items passed, 1164 s
    PASS  ir           2 of 2 items passed, 1168 s
    PASS  lvs          12 of 12 items passed, 1196 s
    PASS  drc          3 of 3 items passed, 1316 s
    PASS  rtl          7 of 7 items passed, 1316 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS dunajec_bf: 31 passed; not applicable: frozen, levels, faults

The CI run beside it, ``.ci/run`` on another clean clone of commit 161505c with an
empty HOME and only the system's PATH, passed 22 checks with none failed and no
listed miss in 29 minutes, and its flow rebuilt run route_8's final DEF byte for byte.
A clean clone of release 1.1's commit 587747b, built with ``make final``, rebuilt run
route_7's final DEF byte for byte.

Before and after
----------------

Sign-off figures of the three signed-off databases; insertion from ``make
clock-insertion`` (slow corner, the views' slow SPEF with its maximum RC, 5% late
derate); power from sign-off's power check at the typical corner, over the whole run
and over the windows of ``make power-wide-window`` and ``make power-narrow-window``
(W over its run state, 27.354 to 222.531 us; N from the switch to N at 26.810 us to
the end at 304.922 us); clock power by tree from ``make clock-power-split`` on those
reports.

====================================  =============  =============  =============
figure                                run route_6    run route_7    run route_8
====================================  =============  =============  =============
cells placed and routed               119,799        127,482        123,621
clock gates (RTL's and copies)        378            5,560          3,086
clock buffers, all trees              5,575          6,502          5,813
cell area, routed (um2)               2,815,363      2,992,646      2,872,460
utilization, routed (%)               67.8           71.1           68.9
wire length (m)                       5.87           5.99           5.96
hold buffers the flow inserted        1,152          1,037          992
core_w insertion (ns)                 2.454          2.327          2.360
core_n insertion (ns)                 3.004          2.875          2.914
core skew (ns)                        0.216          0.160          0.201
setup slack, slow, wide (ns)          +0.484         +0.396         +0.388
setup slack, slow, narrow (ns)        +1.211         +1.324         +1.276
setup slack, slow, shift (ns)         +0.596         +0.649         +0.589
hold slack, fast, every mode (ns)     +0.072         +0.072         +0.072
W, whole run: total / clock (mW)      230.3 / 57.7   260.7 / 88.6   224.8 / 53.9
W, run state: total / clock (mW)      243.1 / 58.1   273.6 / 89.3   237.7 / 54.5
N, whole run: total / clock (mW)      121.3 / 31.5   137.7 / 48.2   118.3 / 29.5
N, from the switch: total / clock     119.8 / 29.3   135.1 / 44.9   117.1 / 27.5
N over W clock, whole run             0.546          0.544          0.546
N over W clock, windows               0.504          0.502          0.505
====================================  =============  =============  =============

The clock buffers of run route_8 are 1,774 of drive 2, 271 of drive 4, 3,457 of
drive 8 and 311 of drive 16; those of runs route_6 and route_7 are all of drive 8 and
16. Clock power by tree, mW (core tree below the rate mux, with ``clk_core`` to the
rate mux and the divider; sample tree; fabric tree):

=============================  ====================  ====================  ====================
power run                      run route_6           run route_7           run route_8
=============================  ====================  ====================  ====================
W, whole run                   56.74 / 0.52 / 0.44   86.46 / 1.79 / 0.42   52.92 / 0.50 / 0.53
W, run state                   57.20 / 0.52 / 0.44   87.13 / 1.79 / 0.42   53.47 / 0.50 / 0.53
N, whole run                   30.83 / 0.26 / 0.44   46.93 / 0.89 / 0.42   28.70 / 0.25 / 0.53
N, from the switch             28.65 / 0.26 / 0.44   43.58 / 0.89 / 0.42   26.75 / 0.25 / 0.53
=============================  ====================  ====================  ====================

Targets of this run and where they stand:

- ``core_n`` insertion at most 2.95 ns: 2.914 ns (specification: 3.0 ns). ``core_w``
  2.360, sample 1.494 and fabric 1.139 ns; skew 0.201, 0.047 and 0.145 ns.
- W workload, whole run: clock power at most 66 mW, total at most 240 mW: 53.9 and
  224.8 mW.
- Setup and hold met in every mode and corner: sign-off's slack check above.

Does N halve clock power?
-------------------------

Over the windows, yes: N's clock power is 0.505 of W's in run route_8 (0.502 in run
route_7, 0.504 in run route_6), within the 0.52 that the specification's statement is
judged by, and the core tree's alone is 0.500. Over the whole runs the ratio stays
0.55, since the N case runs its first 26.8 us at the W rate. The fabric tree, which
runs at 10 ns in both modes, takes 0.53 mW in both; the rest of the clock power above
half of W's lies there.

The cause, in figures
---------------------

``make gate-table`` (scripts/gate_table.tcl and gate_table.py) lists each clock gate of
the RTL with its copies, the registers below it, their span and the latest arrival of
the core clock in N at the slow corner (views' slow SPEF, late derate), and then the
clock path to the latest register stage by stage. Both scripts fail on a missing
arrival, file or column: given a table cut to its first three columns,
gate_table.py stopped with "FAIL gate_table: ... has no column span_x_um". Run
route_7's path::

    clock path to g_unit[0].u_lag_corr.g_lag[10].u_cell.dump_i[0][8]$_DFF_PN0_/CLK, 2.8752 ns
    cell               in ns  out ns  cell ns  wire ns fanout  stage
    sg13g2_slgcp_1    2.6804  2.8746   0.1942   0.0006      2  ...u_dump_gate.u_cell_copy6
    sg13g2_buf_8      2.5117  2.6734   0.1616   0.0070      7  clkbuf_leaf_905_core_clock_tap
    sg13g2_buf_8      2.3373  2.5049   0.1675   0.0069      7  clkbuf_leaf_428_core_clock_tap
    sg13g2_buf_8      2.1317  2.3232   0.1915   0.0142      7  clkbuf_6_63__f_core_clock_tap
    sg13g2_buf_16     1.9487  2.1137   0.1650   0.0180      7  clkbuf_5_9_0_core_clock_tap
    sg13g2_buf_8      1.7969  1.9367   0.1398   0.0120      1  clkbuf_4_4_0_core_clock_tap
    sg13g2_buf_16     1.6518  1.7847   0.1329   0.0122      3  clkbuf_3_2_0_core_clock_tap
    sg13g2_buf_16     1.4908  1.6325   0.1418   0.0193      1  clkbuf_2_2_0_core_clock_tap
    sg13g2_buf_16     1.3134  1.4659   0.1524   0.0249      3  clkbuf_0_core_clock_tap
    sg13g2_buf_16     1.1213  1.2827   0.1614   0.0308      1  core_clock_trunk_2
    sg13g2_buf_16     0.9311  1.0741   0.1430   0.0471      1  core_clock_trunk_1
    sg13g2_nand2_2    0.8428  0.9295   0.0867   0.0016      1  u_clock_reset.u_scan_mux.u_gate_out
    sg13g2_nand2_2    0.7620  0.8421   0.0800   0.0007      1  u_clock_reset.u_scan_mux.u_gate_a
    sg13g2_nand2_2    0.6787  0.7612   0.0825   0.0008      3  u_clock_reset.u_rate_mux.u_gate_out
    sg13g2_nand2_2    0.6079  0.6781   0.0702   0.0005      1  u_clock_reset.u_rate_mux.u_gate_b
    sg13g2_buf_8      0.4849  0.6069   0.1221   0.0010      3  u_clock_reset.u_divider_buffer.u_cell
    sg13g2_dfrbpq_2   0.1743  0.4839   0.3096   0.0009      2  u_clock_reset.divider_q$_DFF_PN0_
    sg13g2_buf_8      0.0471  0.1740   0.1270   0.0003      2  clk_core_register_buffer28277
    port                      0.0000            0.0471         clk_core

In words: 0.93 ns from the pin through the divider and both muxes, 0.38 ns of trunk
with its wires, 1.37 ns in eight levels of the tree builder from the tap, and 0.19 ns
in the gate copy, which drives two registers directly. Run route_6's latest register
sat behind a gate of 12 registers that drove two buffers: the gate took 0.26 ns and
the buffer below it 0.18 ns. Run route_8's latest register sits behind a copy of a
code generator's shadow gate: 0.97 ns to the mux output, 0.40 ns of trunk, 1.18 ns in
six levels of the builder (the last of drive 4, where the recovery left it), 0.21 ns
in the copy and 0.15 ns in the buffer below it.

The gates by register count, mean arrival left out (``make gate-table``; "within 50 ps"
counts the gates with a register within 50 ps of the run's latest gated register;
"gate CLK" is the arrival at the gates' clock pins):

::

    route_6: 378 gates, 0 copies, latest gated register 3.004 ns
      registers  gates  copies     span um   gate CLK ns     latest ns  within 50 ps
             12    256       0    42-156    2.321-2.560   2.832-3.004             12
             45     16       0   142-745    2.243-2.365   2.871-2.929              0
             58      8       0   150-204    2.244-2.285   2.903-2.933              0
             64     24       0   174-1160   2.051-2.326   2.886-2.970              2
            128     65       0   189-1130   2.051-2.244   2.875-2.958              2
            129      7       0  1145-1210   0.724-0.841   1.560-1.579              0
            130      1       0  1179-1179   0.606-0.606   1.576-1.576              0
            545      1       0   663-663    2.032-2.032   2.932-2.932              0
    route_7: 378 gates, 5182 copies, latest gated register 2.875 ns
             12    256     963    42-152    2.461-2.674   2.779-2.862             67
             45     16     309   141-745    2.632-2.678   2.810-2.858              8
             58      8     177   149-208    2.636-2.649   2.813-2.829              3
             64     24     722   174-1160   2.520-2.680   2.817-2.858             21
            128     65    2238   189-1130   2.462-2.692   2.786-2.875             25
            129      7     542  1145-1210   1.370-1.374   1.543-1.555              0
            130      1      79  1179-1179   1.374-1.374   1.552-1.552              0
            545      1     152   663-663    2.674-2.674   2.866-2.866              1
    route_8: 378 gates, 2708 copies, latest gated register 2.914 ns
             12    256     445    42-156    2.412-2.688   2.762-2.902             61
             45     16     171   142-745    2.482-2.723   2.814-2.895             13
             58      8     105   151-205    2.531-2.694   2.865-2.914              8
             64     24     459   174-1160   2.517-2.723   2.851-2.909             22
            128     65    1435   189-1130   2.440-2.690   2.809-2.892             24
            129      7       0  1145-1210   0.611-0.723   1.461-1.472              0
            130      1       0  1179-1179   0.723-0.723   1.494-1.494              0
            545      1      93   663-663    2.582-2.582   2.869-2.869              1

What the tables show:

- The eight gates of the sample tree (129 and 130 registers) sit 1.1 ns under their
  tree's 2.7 ns limit with or without copies. Their 621 copies in run route_7 bought
  nothing and raised the sample tree's clock power from 0.52 to 1.79 mW in W.
- In run route_6 the insertion was set by 12 of the 256 gates of 12 registers, and
  two each of the gates of 64 and 128: 16 of 378 gates had a register within 50 ps of
  the latest. The tree builder balances every branch against the deepest, so the
  ungated registers followed (their latest was 2.935 ns).
- Run route_7's copies made the gated branches one gate and one buffer deep, and the
  whole tree 129 ps shallower, but they cost 30.4 mW in W: 13.1 mW in the copies'
  own clock pins, which switch at the full rate whatever the enable, and 17.2 mW in
  the 651 ungated buffers more that drive them and the wires to them. The buffers
  below the gates, which switch only when enabled, took 2.6 mW.
- In the W workload the ungated core buffers took 69.7 mW of run route_7's 86.4 mW in
  the core tree, all of drive 8 or 16; 1,771 of them drove registers. A buffer of
  drive 8 takes about 13 uW at 163.68 MHz at the typical corner, one of drive 2 about
  3.3 uW (the kit's internal power tables). Most of them were that strong only
  because the builder sizes for the deepest branch; the ungated registers arrived up
  to 0.16 ns before the latest register.

Trials
------

Each trial was built from the same placement through the clock tree, routing, the
ECO round and the final stage, and measured as above. "Copies K / D" gives the core
tree's gates copies for groups of at most K registers within D um; "all trees" gives
the sample tree's gates copies too. "Recovery" is the power recovery step. Power is
sign-off's power check on the trial's DEF, W workload, whole run.

=====  =================================================  ======  ========  =====  ==============
trial  clock tree stage                                   copies  core_n    skew   W: total/clock
=====  =================================================  ======  ========  =====  ==============
r7     run route_7: copies 4 / 30, all trees              5,182   2.875     0.160  260.7 / 88.6
A1     copies 4 / 30, all trees, recovery                 5,182   2.887     0.158  240.6 / 69.8
A2     copies 8 / 60, all trees, recovery                 2,419   2.958     0.159  (not run)
A3     no copies, recovery                                0       2.994     0.199  208.7 / 38.1
A4     copies 4 / 50, core tree only, recovery            3,614   2.893     0.179  232.3 / 61.2
A5     copies 6 / 50, core tree only, recovery            2,708   2.914     0.201  224.8 / 53.9
A6     copies 4 / 70, core tree only, recovery            3,441   2.968     0.167  (not run)
=====  =================================================  ======  ========  =====  ==============

The flow keeps A5, whose DEF run route_8 rebuilt byte for byte. What each trial
showed:

- A1 put the recovery alone on run route_7's tree: 1,927 of 3,015 ungated buffers
  came down (1,621 to drive 2), for 12 ps of insertion and 18.8 mW of clock power.
  The copies still cost 13 mW in their own clock pins.
- A2 and A6: larger groups or wider spans left the gated branches deeper, and the
  builder placed the branch against a longer path from the tap; both missed 2.95 ns.
  Their power was not measured.
- A3 shows what the copies buy: without any, the recovery alone gives 38.1 mW of
  clock power, but 2.994 ns of insertion, set again by gates of 12 registers that
  drive two buffers.
- A4 and A5 differ only in the group size: six registers a copy cost 21 ps of
  insertion and saved 7.2 mW against four. A5 meets both targets with 36 ps and
  12 mW to spare.
- In A4 the latest sink was an ungated register that the recovery had slowed to the
  bound; the recovery judges arrivals with the placement's parasitics, which differ
  from the routed ones by some picoseconds, so it may cost a little insertion.

The builder's balance was kept. Without its insertion delays behind the gates the
skew rose to 1.3 ns (runs/route_7.rst), and the hold repair would have had to pay for
it; the recovery instead spends the balance's slack on smaller buffers in the early
branches. The flow inserted 992 hold buffers in run route_8, against 1,037 in run
route_7 and 1,152 in run route_6.

The tree builder's results move by tens of picoseconds with any change of its sinks
(runs/route_7.rst), so single trials rank the settings only roughly.

Worst paths
-----------

``scripts/worst_paths.py`` on sign-off's timing reports, five worst setup paths a mode
at the slow corner and hold paths at the fast corner (register names without their
cell suffix):

::

    setup wide slow_1p08V_125C
      +0.388  u_sample_ingress.slot_phase[0] (core_w) -> g_unit[1].u_beam_unit.product_q[0][9] (core_w)
      +0.393  u_sample_ingress.slot_phase[0] (core_w) -> g_unit[1].u_beam_unit.product_i[0][9] (core_w)
      +0.414  u_sample_ingress.slot_phase[0] (core_w) -> g_unit[0].u_beam_unit.product_i[2][9] (core_w)
      +0.428  u_sample_ingress.slot_phase[0] (core_w) -> g_unit[1].u_beam_unit.product_i[11][9] (core_w)
      +0.441  u_sample_ingress.slot_phase[0] (core_w) -> g_unit[1].u_beam_unit.product_i[8][9] (core_w)
    setup narrow slow_1p08V_125C
      +1.276  g_beam[1].u_code_gen.step_shadow[14] (core_n) -> scan_out[4] (output port) (max delay)
      +1.394  g_unit[0].u_lag_corr.g_lag[27].u_cell.accumulator_q[2][18] (core_n) -> scan_out[3] (output port) (max delay)
      +1.406  g_beam[6].u_code_gen.use_valid (core_n) -> scan_out[5] (output port) (max delay)
      +1.493  g_unit[1].u_lag_corr.g_lag[9].u_cell.accumulator_i[0][7] (core_n) -> scan_out[1] (output port) (max delay)
      +1.638  g_unit[1].u_beam_unit.g_bank[0].g_beam[0].g_element[2].weight[3] (core_n) -> scan_out[6] (output port) (max delay)
    setup shift slow_1p08V_125C
      +0.589  rst_core_n (input port) -> g_unit[0].u_lag_corr.g_lag[11].u_cell.dump_q[2][10] (scan) (max delay)
      (four more to dump registers of the same lag cell at +0.589)
    hold (every mode) fast_1p32V_m40C
      +0.072  u_clock_reset.u_smp_reset.u_sync.stage1 -> u_clock_reset.u_smp_reset.u_sync.stage2
      +0.073  u_clock_reset.u_core_fifo_reset.u_sync.stage1 -> u_clock_reset.u_core_fifo_reset.u_sync.stage2
      +0.073  u_clock_reset.u_fab_reset.u_sync.stage1 -> u_clock_reset.u_fab_reset.u_sync.stage2
      +0.074  u_clock_reset.u_fab_core_reset.u_sync.stage1 -> u_clock_reset.u_fab_core_reset.u_sync.stage2
      +0.076  u_clock_reset.u_smp_fifo_reset.u_sync.stage1 -> u_clock_reset.u_smp_fifo_reset.u_sync.stage2

- ``wide`` setup is limited by the sample slot phase into the products of the beam
  units. In run route_7 the map unit's bin registers came first; they are no longer
  among the five.
- ``narrow`` and ``shift`` are limited by the 6.0 ns bounds on ``scan_out`` and on
  ``rst_core_n``, as in run route_7.
- Hold at the fast corner is limited by the two-flop reset synchronizers.

Not checked
-----------

- The kit's extra DRC rules and the density rules (left out by sign-off for a design of
  over 10,000 cells); no metal or active density fill.
- IR drop is static, fed over all TopMetal1 supply pins at once.
- 583 of 93,863 compare points of the rtl check rest on 20,000 random cycles.
- The hold false path into the rate mux's first synchronizer stages rests on an
  argument and the clock and reset unit test (runs/route_4.rst).
- Gate simulation and the mode-switch run are at zero delay.
- The project's equivalence proof of the routed netlist merges the clock gate copies
  into their gates first (scripts/merge_gate_copies.py); sign-off's own equiv check
  takes the copies as they are.
- The power recovery bounds arrivals with the placement's parasitics; the routed
  insertion is measured after it, not bounded by it.
- Power comes from zero-delay activity at the typical corner, one seed each of the W
  workload and the N case.
