#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# reset_skew_models.py : bench models of the handshake register modules in
# which each instance sees its reset after its own delay
# -----------------------------------------------------------------------------
# Usage: reset_skew_models.py SOURCE_DIR OUT_DIR
#
# Reads tmr_reg.sv and sync_tmr.sv from SOURCE_DIR and writes copies to
# OUT_DIR in which every use of rst_n reads rst_n_skewed instead, a copy of
# rst_n delayed by icache_reset_skew_pkg::skew_of(instance name). Nothing else
# changes, so the models follow whichever RTL they are made from. A file with
# no asynchronous reset to rewrite, or without the end of its port list,
# stops the script with an error.

import pathlib
import re
import sys

SKEW_BLOCK = """
  // Bench model (scripts/reset_skew_models.py): this instance's reset pin
  // sees rst_n after the delay that the reset skew bench gives its name.
  realtime rst_skew;
  logic    rst_n_skewed;

  initial begin
    rst_skew = icache_reset_skew_pkg::skew_of($sformatf("%m"));
    rst_n_skewed = rst_n;
  end

  always @(rst_n) begin
    rst_n_skewed <= #(rst_skew) rst_n;
  end
"""


def convert(text, name):
    header_end = text.find("\n);\n")
    if header_end < 0:
        sys.exit(f"reset_skew_models: no end of the port list in {name}")
    head = text[: header_end + 4]
    body = text[header_end + 4 :]
    body, edges = re.subn(r"negedge rst_n\)", "negedge rst_n_skewed)", body)
    body, tests = re.subn(r"if \(!rst_n\)", "if (!rst_n_skewed)", body)
    if edges == 0 or edges != tests:
        sys.exit(f"reset_skew_models: {name} has {edges} reset edges and {tests} reset tests")
    return head + SKEW_BLOCK + body, edges


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__ or "usage: reset_skew_models.py SOURCE_DIR OUT_DIR")
    source = pathlib.Path(sys.argv[1])
    out = pathlib.Path(sys.argv[2])
    out.mkdir(parents=True, exist_ok=True)
    for name in ("tmr_reg.sv", "sync_tmr.sv"):
        text, edges = convert((source / name).read_text(), name)
        (out / name).write_text(text)
        print(f"reset_skew_models: {name}, {edges} reset processes rewritten")


if __name__ == "__main__":
    main()
