#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# reset_skew_models.py : bench models of the handshake register modules with
# per-instance reset and data delays
# -----------------------------------------------------------------------------
# Usage: reset_skew_models.py SOURCE_DIR OUT_DIR
#
# Reads tmr_reg.sv, sync_tmr.sv and rst_sync.sv from SOURCE_DIR and writes
# copies to OUT_DIR in which every use of the asynchronous reset pin in a
# flop process reads a copy of the pin delayed by
# icache_reset_skew_pkg::skew_of(instance name). In tmr_reg the three copies
# also load d_late instead of d, in which bit i follows d[i] after
# icache_reset_skew_pkg::data_skew_of(instance name, i, WIDTH). In sync_tmr
# the first stage of chain i loads async_late[i], which follows async_copyi
# after icache_reset_skew_pkg::input_skew_of(instance name, i). The delays
# are looked up at each change, so the bench can set them part by part.
# Nothing else changes, so the models follow whichever RTL they are made
# from. A pattern that is missing, or found a different number of times than
# expected, stops the script with an error.

import pathlib
import re
import sys

# File, reset pin, whether d is delayed, whether the asynchronous copies are
MODELS = (
    ("tmr_reg.sv", "rst_n", True, False),
    ("sync_tmr.sv", "rst_n", False, True),
    ("rst_sync.sv", "async_rst_n", False, False),
)

RESET_BLOCK = """
  // Bench model (scripts/reset_skew_models.py): this instance's reset pin
  // sees PIN after the delay that the reset skew bench gives its name.
  string skew_path = $sformatf("%m");
  logic  PIN_skewed;

  initial begin
    PIN_skewed = PIN;
  end

  always @(PIN) begin
    PIN_skewed <= #(icache_reset_skew_pkg::skew_of(skew_path)) PIN;
  end
"""

DATA_BLOCK = """
  // Bit i of d reaches the copies after the delay that the bench gives this
  // instance and bit, as a transport delay.
  logic [WIDTH-1:0] d_late;

  for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_d_late
    initial begin
      d_late[bit_index] = d[bit_index];
    end

    always @(d[bit_index]) begin
      d_late[bit_index] <= #(icache_reset_skew_pkg::data_skew_of(skew_path, bit_index, WIDTH)) d[bit_index];
    end
  end
"""

ASYNC_BLOCK = """
  // Copy i of the asynchronous input reaches its first stage after the
  // delay that the bench gives this instance and copy, as a transport delay.
  logic [WIDTH-1:0] async_late [3];

  initial begin
    async_late[0] = async_copy0;
    async_late[1] = async_copy1;
    async_late[2] = async_copy2;
  end

  always @(async_copy0) begin
    async_late[0] <= #(icache_reset_skew_pkg::input_skew_of(skew_path, 0)) async_copy0;
  end

  always @(async_copy1) begin
    async_late[1] <= #(icache_reset_skew_pkg::input_skew_of(skew_path, 1)) async_copy1;
  end

  always @(async_copy2) begin
    async_late[2] <= #(icache_reset_skew_pkg::input_skew_of(skew_path, 2)) async_copy2;
  end
"""


def stop(message):
    sys.exit(f"reset_skew_models: {message}")


def convert(text, name, pin, delay_data, delay_async):
    header_end = text.find("\n);\n")
    if header_end < 0:
        stop(f"no end of the port list in {name}")
    head = text[: header_end + 4]
    body = text[header_end + 4 :]

    # Reset pin of every flop process
    body, edges = re.subn(rf"negedge {pin}\)", f"negedge {pin}_skewed)", body)
    body, tests = re.subn(rf"if \(!{pin}\)", f"if (!{pin}_skewed)", body)
    if edges == 0 or edges != tests:
        stop(f"{name} has {edges} edges and {tests} tests of {pin}")
    block = RESET_BLOCK.replace("PIN", pin)

    # Data input of every copy
    if delay_data:
        if not re.search(r"input\s+logic\s+\[WIDTH-1:0\]\s+d,", head):
            stop(f"{name} has no input d of WIDTH bits")
        body, loads = re.subn(r"<= d;", "<= d_late;", body)
        if loads != edges:
            stop(f"{name} has {edges} reset processes and {loads} loads of d")
        if re.search(r"\bd\b", body):
            stop(f"{name} uses d other than in the loads of its copies")
        block += DATA_BLOCK

    # First stage of every chain
    if delay_async:
        for copy in range(3):
            if not re.search(rf"input\s+logic\s+\[WIDTH-1:0\]\s+async_copy{copy},", head):
                stop(f"{name} has no input async_copy{copy} of WIDTH bits")
        body, loads = re.subn(r"<= async_copy\[copy\];", "<= async_late[copy];", body)
        if loads != edges:
            stop(f"{name} has {edges} reset processes and {loads} loads of async_copy")
        block += ASYNC_BLOCK

    return head + block + body, edges


def main():
    if len(sys.argv) != 3:
        stop("usage: reset_skew_models.py SOURCE_DIR OUT_DIR")
    source = pathlib.Path(sys.argv[1])
    out = pathlib.Path(sys.argv[2])
    out.mkdir(parents=True, exist_ok=True)
    for name, pin, delay_data, delay_async in MODELS:
        path = source / name
        if not path.is_file():
            stop(f"no {path}")
        text, edges = convert(path.read_text(), name, pin, delay_data, delay_async)
        (out / name).write_text(text)
        data = ", d delayed bit by bit" if delay_data else ""
        data += ", asynchronous copies delayed copy by copy" if delay_async else ""
        print(f"reset_skew_models: {name}, {edges} reset processes rewritten{data}")


if __name__ == "__main__":
    main()
