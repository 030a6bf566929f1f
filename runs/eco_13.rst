ECO: which part of the change makes synthesis build the products anew
======================================================================

Run eco_12 found that sign-off's equiv check decides every product register of the
ECO's netlist whenever synthesis builds the beam units' element products as the
release did, and that the synthesis of the patched RTL that follows the release's
operator choices kept 224 of the 288 operators. It put the change down to the added
FAULT_IRQ_EN register, and named as an inference that the products' operands lie on
both sides of the register bank in the design's order. Run eco_13 takes the change
apart and finds that inference wrong: the register is not the cause, the CTRL read-back
is. The ECO's database, its netlist and the sign-off configuration are unchanged.

The run is ``make eco-like-variants`` in the tree of commit 6cdf38a, with nothing
changed (synthesis 0.19.0, eight threads, 11 minutes); an earlier run of the same
target before that commit gave the same table. scripts/like_variants.py writes each copy of the register bank
from the release's or the patched one by exact edits, and stops where an edit does
not match once (``make like-variants-bad``, in CI, gives it a register bank whose
CTRL read line is renamed, which it refuses). Each copy is then built as in run
eco_12's attempt 2: following the choices of the release's own rerun, whose netlist
equals the release's byte for byte. Synthesis writes two entries for each operator;
``new keys`` counts the entries of the copy's choices whose keys the release's lack.

Copies and results
------------------

=====================  ===========================================  ==========  ========
copy                   change against the release's register bank   operators   new keys
                                                                     as the
                                                                     release's
=====================  ===========================================  ==========  ========
patched                the whole ECO change                         224 of 288  128
version_only           the version constant alone                   288 of 288  0
no_readback            the change without the CTRL bit 6 read-back  288 of 288  0
no_fault_term          the change without the fault term of irq     224 of 288  128
term_on_irq_en         no new register: version, and a fault term   288 of 288  0
                       gated by IRQ_EN
readback_after_case    the change, bit 6 set by a line after the    224 of 288  128
                       read case
readback_or            the change, bit 6 ORed in after the case     224 of 288  128
readback_bit7          the change, the new register read at bit 7   224 of 288  128
readback_irq_en        no new register: version, and IRQ_EN read    224 of 288  128
                       again at CTRL bit 6
row8_irq_en            no new register: version, and IRQ_EN read    272 of 288  32
                       at the unused index 8
row8_constant          no new register: version, and a constant 1   272 of 288  32
                       read at the unused index 8
=====================  ===========================================  ==========  ========

The ``patched`` copy's choices equal those of run eco_12's attempt 2 byte for byte.
The choices files of ``no_readback``, ``term_on_irq_en`` and ``version_only`` equal
the release's. Among the copies that lose operators:

- ``readback_bit7`` gives a choices file equal to ``patched``'s, and ``no_fault_term``
  the same keys: where the new register is read back, and whether the fault term is
  there, do not change them.
- ``readback_after_case``, ``readback_or`` and ``readback_irq_en`` each give 128
  other new keys. The first two compute the same function as ``patched``.
- The two ``row8`` copies give the same 32 new keys, a subset of the 128 entries that
  ``patched`` loses (16 of the 64 element products).

In every copy, the release's entries that lost their keys lie among the 128 that
``patched`` loses, those of the 64 operators that match the element products in
number (run eco_12). No other operator of the design changed its key in any copy.

Cause
-----

The added register does not make synthesis build the products anew: with the
register and the fault term, and no read-back (``no_readback``), all 288 operators
follow the release, and so they do with a fault term and no register
(``term_on_irq_en``). What changes the element products' keys is a change of the
register bank's read case by a signal or a row: the CTRL bit 6 read-back in each of
the four spellings tried, a read of an existing signal, even a constant row at an
unused index.
The version constant, a constant of row 0 of the same case, changes none. The
products' operands are the weight registers and the FIFO's sample word, neither of
which reads that case, so the link lies inside synthesis, in how it keys an operator,
which its documentation does not give. Spellings of the same function give
different keys, so no spelling can be chosen by reason to keep the products. The
inference of run eco_12 (the operands on both sides of the register bank in the
design's order) does not hold: ``no_readback`` adds the register to the bank and
keeps every key.

What this leaves
----------------

The patched RTL must read FAULT_IRQ_EN back at CTRL bit 6, so each synthesis of it
that follows the release's choices builds the element products anew, and sign-off's
equiv check leaves them undecided (run eco_12: 256 registers at best). The row in
signoff/pending stays, now with this cause; release 1.5 stays not signed off. A copy
without the read-back is not the patched RTL, so it can't be ``files.synth``.

What failed or went unchecked
-----------------------------

- The key that synthesis gives an operator is still not documented; this run shows
  which text changes it, not how.
- The copies were built, not proved or simulated: each is only a probe of synthesis,
  and none but ``patched`` is the ECO's function.
- Sign-off's equiv check was not run again; nothing in its inputs changed.
