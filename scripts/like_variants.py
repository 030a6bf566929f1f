#!/usr/bin/env python3
"""Write copies of the register bank that each take one part of the ECO's
change, or spell a part of it otherwise, for the probe of which change makes
synthesis build the beam units' element products anew (make eco-like-variants).

Each copy is made from the release's register bank or from the patched one by
edits of whole lines or phrases; an edit that does not match exactly once
stops the script with exit 1, so a copy never stands for a change it lacks.

usage: like_variants.py --release RTL --patched RTL --out DIR
Writes DIR/NAME.sv for each copy and DIR/variants.txt, a line per copy:
NAME and what it changes against the release's register bank.
"""
import argparse
import os
import sys

VERSION_OLD = "VERSION = 8'h01;"
VERSION_NEW = "VERSION = 8'h02;"
CTRL_OLD = "6'd1: register_rdata = {26'd0, nh_sel, irq_en, map_mode, rate, enable};"
CTRL_NEW = "6'd1: register_rdata = {25'd0, fault_irq_en, nh_sel, irq_en, map_mode, rate, enable};"
IRQ_OLD = "irq_level <= irq_en && map_ready;"
IRQ_NEW = "irq_level <= (irq_en && map_ready) || (fault_irq_en && (|sticky));"
CASE_END = "      default: register_rdata = 32'd0;\n    endcase\n"
ROW9 = "      6'd9: register_rdata = epoch_count;\n"


def edit(text, old, new, what):
    count = text.count(old)
    if count != 1:
        sys.exit(f"like_variants: {what}: {count} matches of {old!r}, not 1")
    return text.replace(old, new)


def variants(release, patched):
    """(name, text, description) for each copy."""
    out = []
    out.append(("patched", edit(patched, CTRL_NEW, CTRL_NEW, "patched"),
                "the whole change: register, CTRL bit 6 read-back, fault term, version"))
    out.append(("version_only", edit(release, VERSION_OLD, VERSION_NEW, "version"),
                "the version constant alone"))
    out.append(("no_readback", edit(patched, CTRL_NEW, CTRL_OLD, "no_readback"),
                "the change without the CTRL bit 6 read-back"))
    out.append(("no_fault_term", edit(patched, IRQ_NEW, IRQ_OLD, "no_fault_term"),
                "the change without the fault term of irq"))
    t = edit(release, VERSION_OLD, VERSION_NEW, "term_on_irq_en")
    t = edit(t, IRQ_OLD, "irq_level <= (irq_en && map_ready) || (irq_en && (|sticky));", "term_on_irq_en")
    out.append(("term_on_irq_en", t,
                "no new register; version, and a fault term gated by IRQ_EN"))
    t = edit(patched, CTRL_NEW, CTRL_OLD, "readback_after_case")
    t = edit(t, CASE_END, CASE_END + "    if (register_index == 6'd1) register_rdata[6] = fault_irq_en;\n",
             "readback_after_case")
    out.append(("readback_after_case", t,
                "the whole change, bit 6 set by a line after the read case"))
    t = edit(patched, CTRL_NEW, CTRL_OLD, "readback_or")
    t = edit(t, CASE_END, CASE_END
             + "    register_rdata[6] = register_rdata[6] | (fault_irq_en && register_index == 6'd1);\n",
             "readback_or")
    out.append(("readback_or", t,
                "the whole change, bit 6 ORed in after the read case"))
    out.append(("readback_bit7", edit(patched, CTRL_NEW,
                "6'd1: register_rdata = {24'd0, fault_irq_en, 1'b0, nh_sel, irq_en, map_mode, rate, enable};",
                "readback_bit7"),
                "the whole change, the new register read back at bit 7"))
    t = edit(release, VERSION_OLD, VERSION_NEW, "readback_irq_en")
    t = edit(t, CTRL_OLD, "6'd1: register_rdata = {25'd0, irq_en, nh_sel, irq_en, map_mode, rate, enable};",
             "readback_irq_en")
    out.append(("readback_irq_en", t,
                "no new register; version, and IRQ_EN read back again at CTRL bit 6"))
    t = edit(release, VERSION_OLD, VERSION_NEW, "row8_irq_en")
    t = edit(t, ROW9, "      6'd8: register_rdata = 32'(irq_en);\n" + ROW9, "row8_irq_en")
    out.append(("row8_irq_en", t,
                "no new register; version, and IRQ_EN read at the unused index 8"))
    t = edit(release, VERSION_OLD, VERSION_NEW, "row8_constant")
    t = edit(t, ROW9, "      6'd8: register_rdata = 32'd1;\n" + ROW9, "row8_constant")
    out.append(("row8_constant", t,
                "no new register; version, and a constant 1 read at the unused index 8"))
    return out


def main():
    ap = argparse.ArgumentParser()
    ap.add_argument("--release", required=True)
    ap.add_argument("--patched", required=True)
    ap.add_argument("--out", required=True)
    args = ap.parse_args()
    release = open(args.release).read()
    patched = open(args.patched).read()
    for text, marks, what in ((release, (VERSION_OLD, CTRL_OLD, IRQ_OLD), "release"),
                              (patched, (VERSION_NEW, CTRL_NEW, IRQ_NEW), "patched")):
        for mark in marks:
            if text.count(mark) != 1:
                sys.exit(f"like_variants: the {what} register bank lacks {mark!r}")
    os.makedirs(args.out, exist_ok=True)
    lines = []
    for name, text, desc in variants(release, patched):
        if text == release:
            sys.exit(f"like_variants: {name} equals the release's register bank")
        with open(os.path.join(args.out, name + ".sv"), "w") as f:
            f.write(text)
        lines.append(f"{name}\t{desc}\n")
    with open(os.path.join(args.out, "variants.txt"), "w") as f:
        f.writelines(lines)
    print(f"like_variants: {len(lines)} copies in {args.out}")


if __name__ == "__main__":
    main()
