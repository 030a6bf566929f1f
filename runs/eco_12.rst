ECO: sign-off's equivalence check against other syntheses of the patched RTL
=============================================================================

Run eco_12 takes up the one check that failed in run eco_11: sign-off's equiv check,
which compares the ECO's netlist with the synthesis of the patched RTL
(``files.synth``), left the next states of 258 product registers of beam units 0 and 1
undecided. The ECO's database is unchanged (final DEF sha256 6292ff4c..., run
route_10's base DEF bef46f8b...), and so is the sign-off configuration. The run also
measures the mode-switch build that made CI slow, runs the density rules on the
ECO's GDS, and times CI on the result. All runs were made in the working tree on the
same database, with sign-off 1.6d and synthesis 0.19.0; the make targets that repeat
them stand as run in commit 74447b6.

Cause
-----

The ECO's netlist keeps release 1.4's synthesized logic and adds 13 cells. Synthesis
of the patched RTL builds the whole flat design again, and the complex products of
the beam units' elements (``product_i``, ``product_q``: two for each of 16 elements
in each of two units, 640 register bits) came out in another structure, which the
check's search, stopped at 50,000 conflicts a point, can't decide.

Attempts
--------

=============================================  ===================  ====================
synthesis of the patched RTL                   operators built as   equiv check
                                               the release's
                                               (synthesis log)
=============================================  ===================  ====================
1. as the release (run eco_11)                 (not asked)          258 of 29,899
                                                                    undecided (2,995 s)
2. following the release's operator choices    224 of 288           256 of 29,899
   (run eco_12a)                                                    undecided (2,482 s)
3. as 2, with made-up names by content in      224 of 288           256 of 29,899
   both runs (run eco_12b)                                          undecided (2,503 s)
=============================================  ===================  ====================

Attempt 1 is ``build/eco/synth.v``, attempt 2 ``make eco-equiv-like``, and attempt 3
``make eco-equiv-like`` with ``ECO_LIKE_OPTIONS`` set to synthesis's option for names
by content (tools/README.rst gives the command line).

Attempt 2 runs the release's synthesis once more with its operator choices written
(a report of how synthesis built each operator); that run gave a netlist equal byte for byte to the release's, so
the choices are those of the netlist under the ECO's database (the comparison failed
on the patched netlist in place of the rerun, ``make eco-base-bad``). The patched RTL is then
built following those choices (tools/eco_synth.tcl wraps the release's script
unchanged). Synthesis followed 224 of the 288 operators; the 64 that
it built anew are as many as the element products, and their entries carry new keys
and slightly other times. The check left 256 registers undecided, all of them product
bits.

Attempt 3 tested whether those keys follow the made-up names, which shift when the
text adds a register: with names by content both runs name nets by what they
compute. The release's run gave the release's cells by type, and the patched build
again followed 224 of 288 operators, so names are not the cause; the check again left
256 product registers undecided.

What the check needs
--------------------

``make eco-like-probe`` builds, the same way as attempt 2, a copy of the release RTL
whose only change is the version constant: synthesis followed all 288 operators.
``make eco-equiv-probe`` runs sign-off's equiv check of the ECO's netlist against that
copy::

    FAIL  equiv        5 of 6 items passed, 136 s
            fail registers: 2 of 29898 registers' next states differ from the
            synthesised netlist: u_reg_bank.irq_level, u_reg_bank.read_data[6]
            note: 1 registers of the final netlist have no partner: u_reg_bank.fault_irq_en

Every product register was decided, in 136 s, and the check failed only where the copy
lacks the ECO's function (the fault term of ``irq``, CTRL bit 6 and its register).
The target's own run, at commit a641fe2, gave the same points in 156 s. It now holds the points that the check leaves unproved to exactly those three
(eco/probe_points.txt), and ``make eco-equiv-probe-bad`` gives that comparison the
points of attempt 2's run, which it refuses. This also shows the CTRL bit 6 point
that the project's proof against the release RTL does not reach (run eco_11,
"Equivalence against the release RTL"). So
the check proves the products whenever synthesis builds them as the release did, and
fails them when it builds them anew. The copy with the version change alone kept all
288 operators, the patched RTL kept 224. This record put that down to the added
register, and named as an inference that the element products' operands come from
both sides of the register bank in the design's order. Run eco_13 shows that
inference wrong: a copy with the register and the fault term but without the CTRL
bit 6 read-back keeps all 288 operators, and it is the change of the register bank's
read case that changes the products' keys.

The probe also counts the logic cells in the product registers' fan-in, by function,
with buffers, inverters and drive strengths left out (``scripts/cone_cells.py``)::

    netlist          registers logic cells distance  from the first
    release                640       17232        0  build/flow/synth.v
    version_only           640       17314      694  build/eco/like_probe/synth.v
    patched                640       17418      618  build/eco/synth.v
    patched_like           640       17413      689  build/eco/like/synth.v
    release_routed         640       17241      285  build/flow/final.v
    eco_routed             640       17241      285  build/eco/final.v

The version-only copy lies as far from the release in these counts as the patched
builds do, yet the check decides it: the cell counts are no measure of what the check
can prove, and how an operator is planned is. ``make cone-cells-bad`` gives the count
a pattern that names no register, which it refuses.

No further well-founded attempt was found. A synthesis that keeps the products needs
the patch to leave their keys alone, which it can't do while CTRL bit 6 reads the new
register back (run eco_13), and a ``files.synth`` made other than by
synthesis of the patched RTL is not what the check compares with. The item stays in
signoff/pending as a ``tool:`` row with its best figure, 256 undecided registers
(attempt 2); the sign-off configuration keeps the plain synthesis of run eco_11, whose
run is the sign-off of record. The project's own proof (``make eco-equiv``) proves the
ECO's netlist equal to the patched RTL in full, and sign-off's rtl check passes.

Density on the ECO's GDS
------------------------

``make density`` (sign-off's drc alone with the density rules, ``CPUS=8-11
THREADS=4``, 22 minutes) on the ECO's GDS gave the figures of run route_10 to the
hundredth of a percent: every maximum-density rule passes, and Metal1 to TopMetal2
stay under their minimums without fill (Metal1 30.31%, Metal2 12.81%, Metal5 10.25%,
TopMetal1 14.87%, TopMetal2 0%; M2Fil.h to M5Fil.h 29, 28, 27 and 30 windows).
``make density-bad`` failed on the renamed rule, as it should. The target had stopped
at once before this run, since it looked for the decks entry in the ECO's
configuration, which takes it from the included common file; it now looks there.

Mode-switch build and CI
------------------------

The mode-switch run builds the ECO's netlist with the patched bench in Verilator.
Verilator writes the bench's main initial block as one C++ function in a file of
56 MB, and ``make mode-switch CPUS=8-14 THREADS=7`` took 38 minutes, nearly all in
compiling that file at ``-O1``. At ``-O0`` the build took 8.5 minutes at three
threads, and the four seeds passed with the same figures (shortest phase 3.054 ns,
17 dump maps each) in 96 to 149 s each, against 21 to 24 s. The netlist simulator
now compiles at ``-O0`` (tools/tools.mk).

``.ci/run`` from a clean clone of commit 0e2be1f, with an empty HOME and the other
runs of this record beside it, ended ``26 passed, 0 failed`` in 39 minutes 9 seconds
(mode-switch 704 s, of which the build took about 10 minutes at eight threads;
function 621 s; flow 496 s; eco-equiv-unpatched 207 s), against 4,236 s on commit
ebf797f. A second clean clone, of commit a505837, with nothing else running, ended
``26 passed, 0 failed`` in 39 minutes 29 seconds (mode-switch 703 s), and its build
gave the ECO's final DEF (sha256 6292ff4c...) and run route_10's DEF (bef46f8b...)
byte for byte.

The release bars
----------------

``make release SIGNOFF_FLAGS="-j 8"`` on the same database in the working tree, at
commit 500ebe7, took 69 minutes::

    PASS  frozen       7 of 7 items passed, 530 s
    PASS  drc          3 of 3 items passed, 1851 s
    PASS  rtl          7 of 7 items passed, 3206 s
    ERROR equiv        5 of 6 items passed, 4113 s
            error registers: 258 of 29899 registers' next states are undecided: ...
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF FAIL dunajec_bf_eco (not signed off): 31 passed; failed: equiv;
             not applicable: levels, faults

Every bar but equiv passed, the record among them: the run's main figures lie within
2% of run eco_11's rows in runs/signoff.csv (setup +0.170 ns, hold +0.067 ns, W
231.1 mW, clock 59.7 mW, 13 cells added, 44 nets rerouted). Under the release bars a
pending row does not hold an item open, so equiv fails the release. The release run
leaves out the kit's extra DRC rules at this size; run eco_11 ran them.

What failed or went unchecked
-----------------------------

- Sign-off's equiv check against the synthesis of the patched RTL still fails, after
  three attempts; release 1.5 is not signed off, and ``make release`` fails on it
  alone.
- The key that synthesis gives an operator is not documented. The cause first named
  here (the added register) rested on the three builds and the probe; run eco_13
  corrected it to the CTRL read-back.
