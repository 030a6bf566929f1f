Power in N, runs route_4 to route_8
===================================

Windows, runs route_6, route_7 and route_8
-------------------------------------------

The whole-run figures below count the N case's first 26.8 us, which run at the W
rate, and the W workload's first 27.4 us before the run state. ``make
power-wide-window`` and ``make power-narrow-window`` run sign-off's power check with
a window (signoff/power_window_wide.toml and power_window_narrow.toml, which add
``from_ns`` and ``to_ns`` to the configuration): W over its run state, 27,354.0 to
222,530.5 ns, and N from the switch to N at 26,810.3 ns to the end of the run at
304,921.8 ns (the times of ``make core-clock-count`` below). The specification's
statement that N halves clock power is judged on the windows: N's clock power at
most 0.52 of W's, since the fabric tree stays at 100 MHz. Run route_7 was measured
so before the clock tree stage changed, and runs route_6 and route_8 beside it
(``CPUS=12-14 THREADS=3``, about 9 minutes a run):

==========================  ===============  ===============  ===============
mW, total / clock           run route_6      run route_7      run route_8
==========================  ===============  ===============  ===============
W, whole run                230.3 / 57.7     260.7 / 88.6     224.8 / 53.9
W, run state                243.1 / 58.1     273.6 / 89.3     237.7 / 54.5
N, whole run                121.3 / 31.5     137.7 / 48.2     118.3 / 29.5
N, from the switch          119.8 / 29.3     135.1 / 44.9     117.1 / 27.5
N / W clock, whole runs     0.546            0.544            0.546
N / W clock, windows        0.504            0.502            0.505
==========================  ===============  ===============  ===============

By tree over the windows (``make clock-power-split`` on the windowed reports), mW,
W / N:

====================================  ===============  ===============  ===============
tree                                  run route_6      run route_7      run route_8
====================================  ===============  ===============  ===============
core tree below the rate mux          57.14 / 28.59    87.07 / 43.53    53.41 / 26.69
clk_core to the muxes, with divider   0.06 / 0.05      0.06 / 0.05      0.07 / 0.06
sample tree                           0.52 / 0.26      1.79 / 0.89      0.50 / 0.25
fabric tree                           0.44 / 0.44      0.42 / 0.42      0.53 / 0.53
all trees                             58.16 / 29.34    89.33 / 44.89    54.50 / 27.53
sign-off's clock figure               58.13 / 29.32    89.31 / 44.87    54.47 / 27.51
====================================  ===============  ===============  ===============

Over the windows N's clock power is 0.502 of W's in run route_7 and 0.505 in run
route_8, within 0.52: the statement holds. The core tree alone halves (0.500 in both
runs), and the sample tree follows its clock. What lies above half of W's is the
fabric tree, which takes the same 0.4 to 0.5 mW in both modes, and the divider side of
``clk_core``, which runs at the full rate in N too. The whole-run ratio of 0.54 to
0.55 came from the N case's first 26.8 us at the W rate, as estimated below for run
route_4. The windowed W figure is higher than the whole-run one because the time
before the run state, with the core idle, is left out. Run route_8's whole-run
reports are the power check of the signed-off run (W) and ``make power-narrow``
(N); the window reports come from the targets above, all on the same DEF.

Run route_7
-----------

Run route_7, the database signed off for release 1.1, with the same targets and workloads as
below (``make power-narrow``, ``make power-wide``, ``make power-compare`` and
``make clock-power-split`` on its build, ``CPUS=10-14 THREADS=5``), all items of
the power check passed:

================  ========  ========  =======
mW, run route_7   W         N         N / W
================  ========  ========  =======
total             260.691   137.707   0.528
clock             88.638    48.223    0.544
internal          204.021   107.720   0.528
switching         56.630    29.948    0.529
leakage           0.040     0.040     1.000
================  ========  ========  =======

====================================  =======  =======
mW, run route_7                       W        N
====================================  =======  =======
core tree below the rate mux          86.400   46.877
clk_core to the muxes, with divider   0.060    0.053
sample tree                           1.787    0.894
fabric tree                           0.418    0.418
all trees                             88.665   48.241
sign-off's clock figure               88.638   48.223
====================================  =======  =======

The clock gate copies of run route_7 (5,182 copies of the 378 gates, so that a gate
serves at most four registers) cost 29.7 mW of the core tree in W and 16.1 mW in
N against run route_6, and 30.4 mW of the total in W. The ratio of N to W stays
0.54 for the reasons given below.

Run route_6
-----------

Run route_6, with the same targets and workloads as
below (``make power-narrow``, ``make power-wide``, ``make power-compare`` and
``make clock-power-split`` on its build), all items of the power check passed:

================  ========  ========  =======
mW, run route_6   W         N         N / W
================  ========  ========  =======
total             230.323   121.293   0.527
clock             57.671    31.504    0.546
internal          182.638   96.190    0.527
switching         47.647    25.067    0.526
leakage           0.037     0.037     1.000
================  ========  ========  =======

====================================  =======  =======
mW, run route_6                       W        N
====================================  =======  =======
core tree below the rate mux          56.681   30.773
clk_core to the muxes, with divider   0.062    0.054
sample tree                           0.519    0.260
fabric tree                           0.435    0.435
all trees                             57.697   31.522
sign-off's clock figure               57.671   31.504
====================================  =======  =======

Its core tree, built from buffers of drive 8 and 16 only, takes 15.4 mW more
than run route_4's in W and 8.4 mW more in N. The ratio of N to W is the same
as in run route_4 (0.546 against 0.549), for the reasons given below, which
come from run route_4's analysis and hold for run route_6 too.

Run route_4
-----------

In N the core tree runs on the divided clock at 12.218 ns, so its clock power
should fall to about half of W's. It was measured with sign-off's own power
check on the routed database of run route_4, in mode ``narrow`` at the typical
corner (1.20 V, 25 C), with the activity of the bench's narrow case on the
final netlist. The W figure beside it is the same check on the same DEF with
the configuration's defaults (mode ``wide``, the workload case).

::

    make power-narrow CPUS=12-14 THREADS=3    # 9.0 min
    make power-wide CPUS=12-14 THREADS=3      # 8.5 min
    make power-compare
    make power-compare-bad                    # the W report as the N one must fail
    make clock-power-split
    make core-clock-count                     # 16 s

``power-narrow`` runs ``signoff run signoff/dunajec_bf.toml -D flow=build/flow
-D power_mode=narrow -D power_workload=case=narrow,seed=2 --only power`` into
build/signoff/power_narrow. ``power-compare-bad`` gave "power_compare failed on
a W report as the narrow one, as it should". Both power runs passed all five
items of the check, with the activity of 100% of 440,606 pins::

    112.7 mW on the run case=narrow,seed=2, mode narrow, corner typ_1p20V_25C
    the workload case=narrow,seed=2 runs clk_smp at 48.872 ns, and the mode narrow signs it off at 48.875 ns
    214.3 mW on the run case=workload,seed=1, mode wide, corner typ_1p20V_25C

The workload
------------

The narrow case (``+case=narrow +seed=2``) streams 6,150 words at the N rate,
in dump mode, with three dump maps and a reload of beam 3. The host writes
``CTRL.RATE`` at word 519 and ``ENABLE`` at word 542, and the core is in the
run state from 37.8 us to the end of the run at 304.9 us, 87.6% of it. The W
workload holds the run state for 87.7% of its 222.5 us, so the narrow case is
already a sustained N workload and the bench was not changed. Its twelve runs
pass sign-off's bench check, in 24 s together. The RTL runs of
``make core-clock-count`` give these times:

::

    case=workload,seed=1
    COUNT core edges 36412, before N 36412, in the run state 31950
    COUNT switch to N -1.0 ns, run state 27354.0 to 222530.5 ns, end 222536.4 ns
    case=narrow,seed=2
    COUNT core edges 27135, before N 4374, in the run state 21861
    COUNT switch to N 26810.3 ns, run state 37824.9 to 304910.4 ns, end 304921.8 ns

Results
-------

================  ========  ========  =======
mW                W         N         N / W
================  ========  ========  =======
total             214.296   112.681   0.526
clock             42.389    23.272    0.549
internal          169.269   89.001    0.526
switching         44.992    23.645    0.526
leakage           0.036     0.036     1.000
sequential        148.486   77.440    0.522
combinational     23.033    11.762    0.511
macro             0.389     0.207     0.533
================  ========  ========  =======

``make clock-power-split`` traces each clock tree in the routed DEF and adds up
the power of its cells from the instance tables of the two reports:

====================================  =======  =======
mW                                    W        N
====================================  =======  =======
core tree below the rate mux          41.246   22.384
clk_core to the muxes, with divider   0.049    0.041
sample tree                           0.502    0.251
fabric tree                           0.613    0.613
scan tree                             0.000    0.000
all trees                             42.410   23.289
sign-off's clock figure               42.389   23.272
dump store macros                     0.244    0.130
map accumulation macros               0.036    0.001
readout macros                        0.050    0.036
beam model macro                      0.059    0.041
====================================  =======  =======

Does N halve clock power?
-------------------------

Nearly. Clock power in N is 0.549 of W's, and the whole block's 0.526. The
tree below the rate mux carries 97% of the clock power in W and 96% in N, so
the rate of the core clock decides the ratio. N's clock power lies 2.1 mW above half of W's, of
which 1.8 mW is in the core tree and 0.3 mW in the fabric tree, for these
reasons:

- The N run starts at the W rate. After reset the rate is W until the host
  writes ``CTRL.RATE``, which comes 26.8 us into the run, so 4,374 of the core
  tree's 27,135 edges fall at W. Over the whole run the core tree toggles at
  0.544 of the W rate (27,135 edges in 304.9 us against 36,412 in 222.5 us),
  and its power came out at 0.543 of W's. A run with no time at the W rate
  would put the core tree near 20.6 mW and the clock near 21.5 mW (0.51 of
  W), an estimate from the edge counts that no run has measured.
- The fabric clock runs at 10 ns in both modes, so its tree stays at 0.61 mW.
- ``clk_core`` still runs at the full rate into the divider and the W side
  of the rate mux, but those 12 cells take only 0.04 mW.

The sample tree halves with the sample clock (0.50 to 0.25 mW). The macros
are not part of the clock figure. They fall from 0.39 to 0.21 mW, the map
accumulation macros almost to nothing since dump mode does not use them.
The registers' own clock pins are in the sequential figure, which falls to
0.522 of W's.

Not checked
-----------

- The two workloads differ beyond the rate: W runs in map mode, N in dump
  mode with a reload, so the data power of the two is not like for like. One
  seed of each was run.
- The activity comes from zero-delay runs, so glitch power is left out, and
  only the typical corner was analysed.
- The clock split is the project's own trace of the DEF, not a figure of sign-off. Its
  sum lies within 0.03 mW of sign-off's clock figure in both modes, the
  difference being mostly the divider register (0.016 mW), which sign-off
  counts among the registers.
- The edge counts come from RTL runs of the same cases and seeds, not from
  the netlist runs that gave the activity.
- An earlier whole sign-off of run route_4 read 214.4 mW in W (clock 42.4 mW)
  on a DEF whose hash differs from the one in this build. The W run here gives
  214.296 mW, the figure in runs/signoff.csv, so the comparison above uses it.
