Release database: a fixed core clock distribution
=================================================

Run route_10 is the flow of release 1.4 (RTL of commit 0d64149, the freeze). The core
clock tree is now built in two parts: a fixed H-tree distribution from the scan mux to
16 taps, placed by the clock tree stage, and the tree builder's local trees below the
taps. Everything up to detailed placement is run route_8's byte for byte, and so is
the sample and fabric trees' design.

Why trial 9a's tree came out 112 ps later
-----------------------------------------

Trial 9a (runs/route_9.rst) was rebuilt from its description in a worktree of commit
29f0924, with capture's port windows appended to the flow's constraints: synthesis
gave 91,003 cells as before, and ``core_n`` came out at 3.026 ns again, the same
figure to the picosecond. Its database and run route_8's were compared stage by
stage. Synthesis and placement differ everywhere, since every later stage starts from
another netlist. At the clock tree stage:

===========================================  ==================  ==================
clock tree stage                             run route_8         trial 9a
===========================================  ==================  ==================
synthesized cells                            90,880              91,003
clock gate copies (six registers, 50 um)     2,708               2,881
builder's buffers on the core clock          5,441               5,820
leaf buffers                                 5,110               5,419
buffers of fan-out 8 / 6 / 7                 1,678 / 1,795 / 48  90 / 2,404 / 1,168
path depth of the core clock                 0 - 14              0 - 17
latest sink before the power recovery        2.982 ns            3.091 ns
===========================================  ==================  ==================

On the routed databases (``make clock-levels``, N, slow corner, the views' SPEF)::

    route_8  tap              sinks  cells    latest     gated   ungated     macro
             core_clock_tap   28606    8-8     2.914     2.914     2.894     2.790
    trial 9a core_clock_tap   28606   9-11     3.026     3.026     3.023     2.917

    trial 9a kind  cells  sinks  latest
             gated     9   8945   3.025
             gated    10   5227   3.026
             gated    11    485   2.996
             ungated   9   9494   3.023
             ungated  10   4412   3.020

The latest paths below the tap, cell by cell (cell and wire delay in ns, fan-out,
routed length of the net it drives)::

    route_8                                    trial 9a
    clkbuf_0     buf_16 0.150 0.021 2  664 um  clkbuf_0     buf_16 0.157 0.022 2  715 um
    clkbuf_2_1_0 buf_16 0.157 0.030 3 1341 um  clkbuf_2_1_0 buf_16 0.159 0.029 3 1239 um
    clkbuf_3_4_0 buf_8  0.206 0.017 3  576 um  clkbuf_3_2_0 buf_16 0.181 0.023 3 1058 um
    clkbuf_4_8_0 buf_16 0.188 0.018 7  822 um  clkbuf_4_6_0 buf_8  0.159 0.007 1  205 um
    clkbuf_6_53  buf_16 0.160 0.011 7  435 um  clkbuf_5_10_0 buf_16 0.126 0.007 2 337 um
    leaf_328     buf_4  0.217 0.007 8  208 um  clkbuf_6_29_0 buf_8  0.133 0.004 2 115 um
    gate copy    slgcp  0.215 0.001 1   18 um  clkbuf_7_17  buf_16 0.136 0.012 7  355 um
    buffer       buf_8  0.144 0.002 6   77 um  leaf_407     buf_8  0.148 0.002 7  146 um
                                               leaf_1598    buf_8  0.152 0.007 7  249 um
                                               gate copy    slgcp  0.199 0.000 3   25 um
    from the tap 1.545 ns                      from the tap 1.665 ns

Up to the tap both are alike (0.97 ns to the mux output, 0.40 ns of trunk). In run
route_8 the builder put every sink exactly 8 cells below the tap, with the leaves
filled to fan-out 8. In trial 9a the gated registers lay otherwise, so they split into
173 more copies, and the builder filled its leaves only to 6 or 7: 309 more leaf
buffers than route_8. That tipped the tree over a level boundary. The builder inserted
three levels of fan-out 1 and 2 in the middle of the latest path (clkbuf_4_6_0,
clkbuf_5_10_0, clkbuf_6_29_0) and balanced every branch against the deepest, 9 to 11
cells below the tap. Each added level is lightly loaded (0.13 to 0.16 ns), so the net
cost was 120 ps from the tap and 112 ps in all. What moves the result is therefore the
count of the builder's leaves against the powers of its fan-out, which sink positions
and the copies' grouping both change, and not the distance: the balance is set by the
gated registers in both databases, the ungated ones follow within 3 to 20 ps, and the
macro pins sit 0.1 ns earlier.

The distribution
----------------

The fix takes the top of the tree away from the builder. flow/clock_tree.tcl cuts the
core into a 4 x 4 grid, gives each cell's sinks a tap at their centroid, and builds an
H-tree of drive 16 buffers from the scan mux to the taps: a trunk of two buffers to
the hub (the taps' centroid), one buffer at the hub for each quadrant, and one buffer
at each quadrant's node for each tap, which drives the wire to the tap. The
distribution's nets have triple width and double spacing on Metal4 and Metal5, and the
builder skips them. It builds the 16 local trees in one run, with the settings of run
route_8. The macro pins still hang on a leaf of the ungated tree, and the power
recovery works on the local trees only.

Four attempts led there. Each was built from run route_8's detailed placement through
the clock tree stage, routing, the ECO round and the final stage, and measured as
``make clock-insertion`` measures (the views' extraction, slow corner, late derate):

=====  ==========================================================  =========  =====
trial  clock tree stage                                            core_n ns  skew
=====  ==========================================================  =========  =====
10a    16 taps with a buffer each, trunk of three buffers,         3.025 (a)  -
       distribution nets left to the builder
10b    as 10a, builder kept off the distribution's nets,           2.908      0.300
       trunk of two buffers
10c    as 10b, no buffer at the taps                               2.866      0.331
10d    as 10c, distribution at triple width                        2.811      0.264
=====  ==========================================================  =========  =====

(a) The latest sink at the clock tree stage's power recovery (placement parasitics),
against 2.982 ns for run route_8 there and 2.705 ns for 10d. The run was stopped at that
stage.

- 10a: the builder rebuilt the distribution's nets between the hub and the nodes (two
  more buffers on the latest path) and balanced everything to them. The builder must
  skip those nets, and a trunk of three buffers to the hub was one stage too many.
- 10b: the distribution took 1.007 ns from the mux output to the tap, with 0.093 and
  0.102 ns in the wires from the trunk's end and from the hub. The local trees were
  four levels and a gate.
- 10c: the tap's own buffer (0.14 ns) was a stage that the builder's first level
  repeats, since the node buffer can drive the wire to the tap itself: 42 ps less.
- 10d: at triple width the wire from the hub took 0.092 ns where 10c's took 0.131:
  55 ps less in all. Run route_10 is 10d, rebuilt by the flow byte for byte.

The latest path of run route_10 (``make clock-levels``)::

    clock path to g_unit[0].u_beam_unit.g_shadow[0].shadow[26]$_DFF_PN0_/CLK, 2.811 ns
      cell               in ns  out ns    cell    wire fanout  wire um  stage
      sg13g2_slgcp_1     2.596   2.810   0.214   0.001      3       34  ...u_gate.u_cell_copy14
      sg13g2_buf_4       2.405   2.592   0.188   0.004      6       97  clkbuf_leaf_49_core_clock_tap_1_3
      sg13g2_buf_8       2.253   2.400   0.146   0.005      7      174  clkbuf_leaf_29_core_clock_tap_1_3
      sg13g2_buf_16      2.101   2.244   0.143   0.010      7      502  clkbuf_3_6__f_core_clock_tap_1_3
      sg13g2_buf_16      1.939   2.090   0.151   0.011      4      338  clkbuf_1_1_0_core_clock_tap_1_3
      sg13g2_buf_16      1.710   1.912   0.202   0.026      2      630  core_clock_node_1_3
      sg13g2_buf_16      1.415   1.618   0.203   0.092      4     1141  core_clock_hub_2
      sg13g2_buf_16      1.158   1.323   0.165   0.092      4     1134  core_clock_trunk_2
      sg13g2_buf_16      0.963   1.110   0.147   0.049      1     1136  core_clock_trunk_1
      sg13g2_nand2_2     0.869   0.960   0.091   0.003      1       ..  u_clock_reset.u_scan_mux.u_gate_out

and its taps::

    tap                        sinks  cells    latest     gated   ungated     macro
    core_clock_tap_0_0          2646    4-5     2.741     2.740     2.741     0.000
    core_clock_tap_0_1          1703    4-5     2.731     2.731     2.729     0.000
    core_clock_tap_1_2          2159    5-5     2.807     2.807     2.797     0.000
    core_clock_tap_1_3          2018    5-5     2.811     2.811     2.790     0.000
    core_clock_tap_3_0           607    3-3     2.784     0.000     2.784     2.719
    core_clock_tap_3_3           775    5-6     2.796     2.796     2.792     2.730
    (ten more between 2.745 and 2.799)

Every sink is 3 to 6 cells below its tap's net, and the 16 taps' latest sinks lie
within 80 ps of each other.

Robustness
----------

``make robustness`` builds the same flow, with no setting changed, on two other
netlists, each in a folder of its own, and measures them as ``make clock-insertion``
does:

- trial 9a's netlist: synthesis also reads ``constraints/variants/capture_windows.sdc``
  (91,003 cells, every stage different from run route_10);
- the release netlist with 64 spare flops on the core clock and 64 spare NAND2 gates,
  each input tied, as a bank for later ECOs (``scripts/spare_cells.py``; 28,657 core
  sinks). This is the change of netlist that an ECO with spare cells brings, and the
  placer puts the spares wherever their tie cells pull them.

=========================  ==========  ==========  ==========  ======
netlist                    core_n ns   core_w ns   earliest    skew
=========================  ==========  ==========  ==========  ======
release (run route_10)     2.811       2.260       2.546       0.264
trial 9a's                 2.829       2.277       2.498       0.332
with 64 spare flops        2.807       2.258       2.578       0.229
=========================  ==========  ==========  ==========  ======

The three ``core_n`` figures spread over 22 ps, against 112 ps between run route_8 and
trial 9a with the old tree. The taps of the other two builds lay within 60 um of run
route_10's, the nodes within 18 um and the hub within 5 um (the clock tree stage's
log), and the distribution had the same stages.

Full rule deck
--------------

Sign-off's configuration now runs the kit's extra DRC rules with the main ones
(``[decks] extra_rules = true``). Before the flow changed, sign-off's drc with the extra
rules and the density rules (``--only drc``, its own ``--out``) was run on run route_9's
GDS: the extra decks that ended (four of six, and the well rules) had no marker, and
the density rules gave the same picture as below. That run was stopped to free memory
for the release run. On run route_10, from the clean clone of
commit cdf7772, sign-off's drc check ran the main deck in three parts and the six
extra decks on the same GDS, 862 KLayout rules in all, and passed with no marker in
any report (84 minutes of the run; the longest extra deck took 71). Sign-off's
summary and its drc item::

    PASS  drc          3 of 3 items passed, 5017 s
    deck  pass  ran 862 KLayout rules; markers in .../signoff/full/drc

and the last line of each extra deck's log, extra0 to extra5 alike::

    Number of DRC errors for maximum rule set: 0

The reports of the main deck's three parts (back, front, wells) hold no item.

No violation needed a fix in the layout.

``make density`` runs the kit's density rules once on the release GDS without fill
(sign-off's drc alone, from a copy of the configuration with the density rules on and
the extra rules off, in its own folder), and ``scripts/density_table.py`` reads the
global density of each layer and the rules with markers from its reports. It fails
when a maximum-density rule has a marker: given the report with the Metal2 minimum rule
renamed a maximum, it stopped with "FAIL density: maximum or unknown density rules with
markers: M2.j" (``make density-bad``). On run route_10's GDS:

::

    layer      density %  min %  max %  result
    Activ          35.06   35.0   55.0  within
    GatPoly        20.37   15.0      -  within
    Metal1         30.31   35.0   60.0  under the minimum
    Metal2         12.81   35.0   60.0  under the minimum
    Metal3         13.30   35.0   60.0  under the minimum
    Metal4         12.28   35.0   60.0  under the minimum
    Metal5         10.25   35.0   60.0  under the minimum
    TopMetal1      14.87   25.0   70.0  under the minimum
    TopMetal2       0.00   25.0   70.0  under the minimum
    LBE             0.00      -   20.0  within

    rule markers: M1.j, M2.j to M5.j, TM1.c, TM2.c one each (global minimums);
    M2Fil.h 29, M3Fil.h 28, M4Fil.h 27, M5Fil.h 30 (minimum per 800 x 800 um window)

    PASS density: no maximum-density rule has a marker; the minimum rules above are left to the chip's fill

The run took 33 minutes at four threads (``make density CPUS=8-14 THREADS=4``, from a
clean clone of commit cdf7772, on a byte-for-byte copy of the release GDS). Every
maximum-density rule passes, so nothing needed a change in the layout. The minimum
figures by layer are in the integration notes for the chip's fill. An earlier start
beside the full sign-off was killed by the kernel for want of memory: it had been
started as the first process for the kernel to kill, so that sign-off was spared. It
was run again beside ``make release``, which needs less memory, and ended.

Before and after
----------------

Sign-off figures of run route_9 (release 1.3) and run route_10; insertion from ``make
clock-insertion`` (slow corner, the views' SPEF, late derate); clock buffers, copies and
hold buffers counted in the final DEF by ``scripts/tree_counts.py`` (clock buffers are
the tree builder's, the distribution's and those of the macro clock pins and the clock
pin's registers; hold buffers are the repairs' ``hold*`` cells); power from sign-off's
power check at the typical corner over the whole run, and over the windows of ``make
power-wide-window`` and ``make power-narrow-window``.

===================================  ===========================  ===========================
figure                               run route_9 (release 1.3)    run route_10 (release 1.4)
===================================  ===========================  ===========================
cells placed and routed              123,621                      125,623
cell area, macros included (um2)     2,872,460                    2,892,841
utilization, routed (%)              68.9                         69.3
wire length (m)                      5.963                        5.980
clock buffers, drive 2 / 4 / 8 / 16  1,774 / 271 / 3,456 / 311    2,085 / 133 / 3,718 / 218
clock buffers in all                 5,812                        6,154
of them the distribution's           none                         22 (drive 16)
clock gate copies                    2,708                        2,708
hold buffers                         999                          1,314
core_w / core_n insertion (ns)       2.360 / 2.914                2.260 / 2.811
core earliest sink, N (ns)           2.713                        2.546
core skew (ns)                       0.201                        0.264
sample insertion / skew (ns)         1.494 / 0.047                1.486 / 0.037
fabric insertion / skew (ns)         1.139 / 0.145                1.145 / 0.152
scan insertion / skew (ns)           2.485 / 0.429                2.267 / 0.371
wide, setup slow / typ / fast        +0.388 / +2.467 / +2.644     +0.170 / +2.322 / +2.640
narrow, setup slow / typ / fast      +1.276 / +2.528 / +2.644     +1.449 / +2.521 / +2.640
shift, setup slow / typ / fast       +0.589 / +2.615 / +3.704     +0.260 / +2.477 / +3.669
capture, setup slow / typ / fast     +15.888 / +17.220 / +17.829  +14.355 / +17.436 / +18.003
hold, every mode, slow / typ / fast  +0.238 / +0.133 / +0.072     +0.227 / +0.126 / +0.067
static IR drop, worst rail (%)       0.063                        0.081
W, whole run: total / clock (mW)     224.8 / 53.9                 231.1 / 59.7
W, run state: total / clock (mW)     237.7 / 54.5                 243.9 / 60.2
N, whole run: total / clock (mW)     118.3 / 29.5                 121.7 / 32.6
N, from the switch: total / clock    117.1 / 27.5                 120.3 / 30.4
N over W clock, windows              0.505                        0.504
===================================  ===========================  ===========================

Slack in ns, sign-off's. The hold slack is the same in every mode at each corner, as
its worst path is the sample reset synchronizer in all four. The distribution's 22
buffers and the 342 more clock buffers in all cost 5.8 mW of clock power in W. The
wider skew between taps took 315 more hold buffers and most of ``wide``'s setup slack:
its worst path (``u_sample_ingress.slot_phase[0]`` to
``g_unit[0].u_beam_unit.product_i[3][8]``, 5.24 ns of logic) is launched from tap 1_2
at 2.248 ns and captured from tap 0_3 at 1.961 ns, which share only the trunk and the
hub: 0.287 ns of clock against it, less 0.110 ns of common-path pessimism (sign-off's
setup report, ``wide``, slow corner).

Targets
-------

Targets of release 1.4 and where they stand, on the database that ``make signoff``
built from a clean clone of commit cdf7772:

- ``core_n`` insertion at most 2.85 ns: 2.811 ns (``make clock-insertion``, run by the
  own checks of that run; slow corner, maximum RC, 5% late derate). ``core_w`` 2.260
  ns, skew 0.264 ns; sample 1.486 ns, skew 0.037 ns; fabric 1.145 ns, skew 0.152 ns;
  all within the specification's limits. Met.
- Robustness, ``core_n`` at most 2.90 ns on two other netlists built by the same flow:
  2.829 ns (trial 9a's netlist) and 2.807 ns (64 spare flops and gates); the three
  figures spread over 22 ps. Met.
- Setup and hold met in ``wide``, ``narrow``, ``shift`` and ``capture`` at the slow,
  typical and fast corners: worst setup +0.170 ns (``wide``, slow), worst hold
  +0.067 ns (fast). Met.
- W workload over the whole run at most 240 mW and 66 mW of clock: 231.1 mW, clock
  59.7 mW. N's clock power over the windows at most 0.52 of W's: 0.504. Met.
- Sign-off passes in four modes with the extra DRC rules: SIGNOFF PASS, 30 checks
  passed, none failed (frozen, levels, faults and record not applicable). The own
  checks passed 13 of 13 with no miss, and every damaged view failed its read-back.
  Met.

What failed, or is not checked
------------------------------

- The first ``make signoff`` of the release commit, from a clean clone, was killed by
  the kernel for want of memory 13 minutes into sign-off's checks (electrical had
  passed), since the density run, the stopped extra-rule run on run route_9's GDS and
  a rebuild of release 1.3 ran beside it. The second, from an empty build folder with
  nothing else running, had passed every check but drc when the machine was shut down.
  The third was stopped after 12 minutes, since its clone lay where sign-off found no
  locked limits, and its lock check compared none. The fourth, from a clean clone in
  the project's own place with build/ empty, ran to the end in 100 minutes; the figures
  above are that run's. Its final DEF was the same byte for byte as the third's (SHA-256
  bef46f8b...).
- The first ``.ci/run`` after the release, on commit 5eefb96, failed in the project's
  own equivalence proof (21 passed, 1 failed): timing repair had cloned the AND cell
  of ``g_beam[4].u_code_gen.u_chip_gate``'s enable (``remap31544``, drive 2, on the
  same two inputs as ``_103880_``), and five of the gate's copies took their enable
  from the clone, so the merge of copies into their gates refused them. The merge now
  accepts a clone of the same function whose inputs trace to the same nets, up to
  four cells deep, and ``make gate-copies-bad`` gives it a clone of another function
  (an OR), which it refuses. Sign-off's own equivalence check, which compares the
  copies as they stand, had passed.
- The robustness builds rebuild the whole flow from synthesis. An ECO applied to the
  routed database, which keeps the distribution and the local trees as they stand, was
  not tried, and no netlist at ``BEAMS`` other than 8 was built.
- The taps, nodes and hub follow the sinks' centroids, so they move with the netlist
  (up to 60 um between the three builds). The grid and the stages stay.
- The builder's local trees are balanced in one run for the whole clock; their
  latest sinks lie within 80 ps, but the skew rose from 0.201 to 0.264 ns, which cost
  setup slack in ``wide`` and 315 more hold buffers.
- The power recovery bounds each buffer with the placement's parasitics. On the latest
  path a leaf that it took to drive 4 takes 0.19 ns, where drive 8 took 0.15.
- Sign-off's release run leaves the extra DRC rules out at this size; the full run
  above took them in.
- No density fill: Metal1 to TopMetal2 are under their minimum densities, and the
  block's timing with the chip's fill was not checked.
