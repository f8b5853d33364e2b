#!/usr/bin/env python3
# ----------------------------------------------------------------------
# mutate.py
# Renamed RTL module copies with a survivor or fault planted
# ----------------------------------------------------------------------

import sys
from pathlib import Path

INDEX_VALID_RESET = ("    if (!rst_n) begin\n      index_valid <= 1'b0;",
                     "    if (!1'b1) begin\n      index_valid <= 1'b0;")
VALID_ODD_RESET   = ("    if (!rst_n) begin\n      valid_odd <= '0;",
                     "    if (!1'b1) begin\n      valid_odd <= '0;")
HIGH_ENABLE       = ("    if (pipe[2]) begin\n      a_high <= a_rdata[63:32];",
                     "    if (1'b1) begin\n      a_high <= a_rdata[63:32];")

# Name: (module, substitutions). Each text must occur exactly once. A
# copy keeps its module name only where it stands in for the original
# under a module that is not copied.
KEEP_NAME = {"result_feedback"}

MUTATIONS = {
    "index_valid_reset": ("chirp_generator", [INDEX_VALID_RESET]),
    "index_valid_step":  ("chirp_generator", [INDEX_VALID_RESET,
                                              ("      index_valid <= consume;",
                                               "      index_valid <= step;")]),
    "valid_odd_reset":   ("load_pass", [VALID_ODD_RESET]),
    "valid_odd_stage":   ("load_pass", [VALID_ODD_RESET,
                                        ("valid_odd <= {valid_odd[7], valid6};",
                                         "valid_odd <= {valid_odd[7], valid5};")]),
    "high_enable":       ("product_pass", [HIGH_ENABLE]),
    "high_wrong_half":   ("product_pass", [HIGH_ENABLE,
                                           ("      a_high <= a_rdata[63:32];",
                                            "      a_high <= a_rdata[31:0];")]),
    "result_feedback":   ("complex_multiplier", [("    p_re <= re_sum_q + re_carry_q;",
                                                  "    p_re <= re_sum_q + re_carry_q + p_re;")]),
}


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in MUTATIONS:
        sys.exit(f"usage: mutate.py {{{','.join(MUTATIONS)}}} SOURCE COPY")
    name, source, copy = sys.argv[1], Path(sys.argv[2]), Path(sys.argv[3])
    module, substitutions = MUTATIONS[name]
    text = source.read_text()

    header = f"module {module} "
    renamed = module if name in KEEP_NAME else f"{module}_mutant"
    for old, new in [(header, f"module {renamed} ")] + substitutions:
        if text.count(old) != 1:
            sys.exit(f"mutate: {old.strip()!r} is not found once in {source}")
        text = text.replace(old, new)

    copy.parent.mkdir(parents=True, exist_ok=True)
    copy.write_text(text)
    print(f"mutate: {copy} is {renamed} with {name}")


if __name__ == "__main__":
    main()
