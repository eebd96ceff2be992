import argparse
import re
from pathlib import Path


def remove_ports(text, top, ports):
    start = re.search(rf"^module\s+\\?{re.escape(top)}\b", text, re.M)
    if not start:
        raise SystemExit(f"no module {top} in the netlist")
    end = text.index("endmodule", start.end())
    body = text[start.start():end]

    # Header list, written as (a, b, ..) or as ANSI declarations
    header_end = body.index(";") + 1
    header, rest = body[:header_end], body[header_end:]
    for port in ports:
        header, count = re.subn(rf"\s*,\s*\\?{port}\b(?=\s*[,)])|(?<=\()\s*\\?{port}\b\s*,?", "", header)
        if not count:
            raise SystemExit(f"{top} has no port {port}")
        rest, count = re.subn(rf"^(\s*)output\b(\s*(?:wire\s*)?(?:\[[^\]]*\]\s*)?\\?{port}\s*;)", r"\1wire\2", rest, flags=re.M)
        if not count:
            raise SystemExit(f"{top} declares no output {port}")
    return text[:start.start()] + header + rest + text[end:]


def main():
    parser = argparse.ArgumentParser(description="Copy a netlist with outputs of its top turned into plain wires.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    parser.add_argument("netlist", type=Path)
    parser.add_argument("copy", type=Path)
    arguments = parser.parse_args()
    arguments.copy.write_text(remove_ports(arguments.netlist.read_text(), arguments.top, arguments.port))


if __name__ == "__main__":
    main()
