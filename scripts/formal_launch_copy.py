#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

# The proof runs on one clock, so the two gated flop groups become enable flops. The kit's
# gate samples its enable before the rising edge, which an enable flop does too.
ENABLE_FLOPS = [
    ("      always_ff @(posedge head_gclk[core]) begin\n        value_q <= record_head;\n",
     "      always_ff @(posedge clk) begin\n        if (reload[core] | scan_en) value_q <= record_head;\n"),
    ("  always_ff @(posedge data_gclk) begin\n    data_q <= load_desc_q ? descriptor : beat_data;\n",
     "  always_ff @(posedge clk) begin\n    if (data_load | scan_en) data_q <= load_desc_q ? descriptor : beat_data;\n"),
]

# Bad input: the bus frees after four beats
FOUR_BEATS = [
    ("assign last_beat = beat_q == 3'd4;", "assign last_beat = beat_q == 3'd3;"),
]


def main():
    parser = argparse.ArgumentParser(description="Copy of pwl_launch.sv for the launch choice proof.")
    parser.add_argument("source")
    parser.add_argument("copy")
    parser.add_argument("--four-beats", action="store_true", help="free the bus one beat early")
    args = parser.parse_args()

    text = Path(args.source).read_text()
    edits = ENABLE_FLOPS + (FOUR_BEATS if args.four_beats else [])
    for old, new in edits:
        count = text.count(old)
        if count != 1:
            sys.exit(f"formal_launch_copy: {args.source} holds {count} copies, not one, of: {old.strip()}")
        text = text.replace(old, new)
    Path(args.copy).write_text(text)


if __name__ == "__main__":
    main()
