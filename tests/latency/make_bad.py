#!/usr/bin/env python3
"""Bad core variants for the latency check."""

import argparse
import re
import sys

LOOP_START = r"(for \(genvar lane = 0; lane < NUM_LANES; lane\+\+\) begin : g_lane\n)"

DISPATCH_EXTRA = """
    // two extra stations on the dispatch leg
    logic                      extra_valid [2];
    logic [DISPATCH_WIDTH-1:0] extra_data [2];

    bpc_station #(.WIDTH (DISPATCH_WIDTH)) u_extra_0 (
      .clk (clk), .rst_n (core_rst_n),
      .valid_in (dl_valid[lane]), .data_in ({dl_kind, dl_bank, dl_addr, dl_data}),
      .valid_out (extra_valid[0]), .data_out (extra_data[0]));

    bpc_station #(.WIDTH (DISPATCH_WIDTH)) u_extra_1 (
      .clk (clk), .rst_n (core_rst_n),
      .valid_in (extra_valid[0]), .data_in (extra_data[0]),
      .valid_out (extra_valid[1]), .data_out (extra_data[1]));
"""

STREAM_EXTRA = """
    // two extra stations on the stream read return leg
    logic        extra_valid [2];
    logic [63:0] extra_data [2];

    bpc_station #(.WIDTH (64)) u_extra_0 (
      .clk (clk), .rst_n (core_rst_n),
      .valid_in (extra_valid[0]), .data_in (extra_data[0]),
      .valid_out (extra_valid[1]), .data_out (extra_data[1]));

    bpc_station #(.WIDTH (64)) u_extra_1 (
      .clk (clk), .rst_n (core_rst_n),
      .valid_in (extra_valid[1]), .data_in (extra_data[1]),
      .valid_out (sr_rvalid[lane]), .data_out (sr_rdata[lane]));
"""

# edits of each variant, applied in order; each must match once
VARIANTS = {
    "dispatch_deep": [
        (r"\.valid_in(\s*)\(dl_valid\[lane\]\)", r".valid_in\1(extra_valid[1])"),
        (r"\.data_in(\s*)\(\{dl_kind, dl_bank, dl_addr, dl_data\}\)", r".data_in\1(extra_data[1])"),
        (LOOP_START, r"\1" + DISPATCH_EXTRA),
    ],
    "stream_deep": [
        (r"\.valid_out(\s*)\(sr_rvalid\[lane\]\)", r".valid_out\1(extra_valid[0])"),
        (r"\.data_out(\s*)\(sr_rdata\[lane\]\)", r".data_out\1(extra_data[0])"),
        (LOOP_START, r"\1" + STREAM_EXTRA),
    ],
    "dispatch_corrupt": [
        (r"\{dl_kind, dl_bank, dl_addr, dl_data\}", r"{dl_kind, dl_bank, dl_addr, dl_data ^ 32'd1}"),
    ],
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("variant", choices=sorted(VARIANTS))
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()

    with open(args.source) as handle:
        text = handle.read()

    # apply each edit, and stop if its anchor is gone or ambiguous
    for pattern, replacement in VARIANTS[args.variant]:
        text, count = re.subn(pattern, replacement, text)
        if count != 1:
            print(f"make_bad: {args.variant}: pattern {pattern!r} matched {count} times in {args.source}")
            sys.exit(1)

    with open(args.target, "w") as handle:
        handle.write(text)
    print(f"make_bad: wrote {args.variant} core to {args.target}")


if __name__ == "__main__":
    main()
