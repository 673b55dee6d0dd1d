#!/usr/bin/env python3
"""Write or check the quarter-wave table lines of rtl/bf_sincos.sv."""
import math
import re
import sys
from pathlib import Path

RTL = Path(__file__).resolve().parent.parent / "rtl" / "bf_sincos.sv"
BEGIN = "    case (index)\n"
END = "    endcase\n"


def entry(index):
    value = 511.0 * math.cos(2.0 * math.pi * index / 1024.0)
    return int(math.floor(abs(value) + 0.5)) * (1 if value >= 0 else -1)


def table_lines():
    lines = [f"      9'd{j}: quarter_wave = 9'd{entry(j)};\n" for j in range(257)]
    lines.append("      default: quarter_wave = 9'd0;\n")
    return "".join(lines)


def main():
    text = RTL.read_text()
    start = text.index(BEGIN) + len(BEGIN)
    stop = text.index(END, start)
    wanted = table_lines()
    if "--check" in sys.argv:
        if text[start:stop] != wanted:
            print("quarter-wave table in rtl/bf_sincos.sv differs from the formula")
            return 1
        print("quarter-wave table matches the formula")
        return 0
    RTL.write_text(text[:start] + wanted + text[stop:])
    return 0


if __name__ == "__main__":
    sys.exit(main())
