Clock tree with the divider path sized, and scan pins against the pin's edge
============================================================================

Run route_5 is the flow of commit c3eac24 on the frozen RTL: the clock tree
stage sizes the core_n divider path and builds the tree from buffers of drive
8 and 16 only, and the scan pins carry the tester's timing at the pin
(commit 1b83b44). It was not signed off: two whole sign-off runs on it
stopped at the constraints, which run route_6 then changed.

Clock insertion
---------------

In run route_4, ``core_n`` met its 3.0 ns limit by 44 ps. Its latest path
(``u_weight_gen.u_model_ram.rdata_q[49]``, routed, slow corner, late) passed
the clock pin's register buffer (drive 4), the divider register (drive 1)
and the divider buffer (drive 2) ahead of the rate mux, 0.65 ns in all, and
``core_w`` does not. The rest is common to both rates: the two muxes, the
trunk, and nine levels of the tree builder, of which a buffer of drive 2 and
one of drive 4 took 0.21 ns each against 0.12 to 0.14 ns for drive 8 and 16.

Trials at the clock tree stage, from run route_4's detailed placement, with
the stage's own estimate of the wires (which reads about 0.25 ns later than
the routed design):

==============================================  =========  =========
clock tree stage                                core_n     core_w
==============================================  =========  =========
run route_4's tree                              3.208      2.585
divider register drive 2, both buffers drive 8  3.141      2.589
the same, tree from drive 4, 8 and 16           3.243      2.691
the same, tree from drive 8 and 16              3.088      2.536
==============================================  =========  =========

The sizing of the divider path gained 0.07 ns for ``core_n`` and nothing
for ``core_w``. Leaving out drive 2 alone made the tree later, so the builder's
choice among the sizes moves its result by several tens of picoseconds. With
drive 8 and 16 only, both rates gained; that is the flow now.

Routed and extracted at the slow corner (``make clock-insertion``):

========  =======================  =======================
clock     run route_4              run route_5
========  =======================  =======================
core_w    2.349, skew 0.288        2.317, skew 0.208
core_n    2.956, skew 0.288        2.867, skew 0.208
sample    1.466, skew 0.057        1.651, skew 0.055
fabric    1.170, skew 0.095        1.150, skew 0.104
========  =======================  =======================

The latest ``core_n`` path now spends 0.19 ns on the pin and the register
buffer, 0.31 ns in the divider register (drive 2, now with the larger load
of a drive-8 buffer), 0.12 ns in the divider buffer, 0.33 ns in the two
muxes, 0.36 ns in the trunk, and 1.55 ns in the tree (six levels, a clock
gate and three levels below it). The divider path itself became 0.03 ns
shorter, so most of the 89 ps came from the tree.

These figures, like run route_4's, come from the layout tool's nominal
extraction. The slow corner, where the limit binds, is extracted by sign-off
with the capacitance at 1.12 times nominal, and there run route_4's tree
reaches 3.102 ns (a miss by 102 ps, which the earlier check at nominal did
not show). Run route_6 has this tree, and the check now reads the slow
corner's parasitics (runs/route_6.rst).

Sign-off
--------

The first whole run stopped at the constraints::

    FAIL  sdc          33 of 35 items passed, 1858 s
            fail input_delay/shift: scan_in[0], scan_in[1], scan_in[2] and 5 more: no [[timing.port]] gives input_ns (the SDC has [5.832, 9.832] ns against the mean clock arrival at slow_1p08V_125C)
            fail output_delay/shift: ahb_hrdata[0], ahb_hrdata[10], ahb_hrdata[11] and 40 more: no [[timing.port]] gives output_ns (the SDC has [7.168, 9.168] ns against the mean clock arrival at slow_1p08V_125C)

Port budgets in the project's configuration against the pin then failed
the lock::

    FAIL  lock         2 of 3 items passed, 0 s
            fail against: 1 files that are not locked set timing.port.against, which moves the locked budgets: signoff/dunajec_bf.toml

So the scan delays now count from the mean arrival at the registers, widened
by the tree's spread of 0 to 3.0 ns (the specification, "Scan pin timing"), and
the configuration gives them budgets without a reference of its own. Both
runs were stopped once the failure was known, so the layout checks were not
finished on this database.
