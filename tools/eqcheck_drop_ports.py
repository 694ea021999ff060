import re
import sys


def drop_ports(text, ports):
    start = text.index("(", text.index("module")) + 1
    end = text.index(");", start)
    names = [name.strip() for name in text[start:end].split(",")]
    kept = [name for name in names if name.lstrip("\\") not in ports]
    body = text[end:]
    for port in ports:
        body, count = re.subn(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?\\?%s\s*;)" % re.escape(port), r"\1wire\2", body,
                              count=1, flags=re.M)
        if count != 1:
            sys.exit("no output port %s in the netlist" % port)
    return text[:start] + ", ".join(kept) + body


def main():
    source, target = sys.argv[1], sys.argv[2]
    ports = sys.argv[3:]
    with open(source) as handle:
        text = handle.read()
    with open(target, "w") as handle:
        handle.write(drop_ports(text, ports))


if __name__ == "__main__":
    main()
