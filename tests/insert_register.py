#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="Put one more register in front of a register of a netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--register", required=True, help="instance name, without the escape")
    arguments = parser.parse_args()

    text = Path(arguments.netlist).read_text()
    head = re.compile(r"^\s*(\S+)\s+\\" + re.escape(arguments.register) + r"\s+\(", re.M)
    match = head.search(text)
    if not match:
        sys.exit(f"insert_register: no instance {arguments.register} in {arguments.netlist}")
    end = text.index(";", match.end())
    body = text[match.end():end]
    data = re.search(r"\.D\(([^)]*)\)", body)
    if not data:
        sys.exit(f"insert_register: {arguments.register} has no D connection")

    # The new register takes the old D net and drives the old register's D.
    net = data.group(1).strip()
    body = body[:data.start()] + ".D(inserted_stage_q)" + body[data.end():]
    stage = f"  {match.group(1)} inserted_stage (\n    .CLK(clk),\n    .D({net}),\n    .QN(inserted_stage_q)\n  );\n"
    text = text[:match.end()] + body + text[end:]
    last = text.rindex("endmodule")
    sys.stdout.write(text[:last] + "  wire inserted_stage_q;\n" + stage + text[last:])


if __name__ == "__main__":
    main()
