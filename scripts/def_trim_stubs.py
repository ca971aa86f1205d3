"""Takes out the detailed router's stub ends before a DEF is streamed to GDS.

The router ends some paths with a stub of a few nanometres whose end has no extension, such as
'VIA23 ( 2850 * ) ( 2853 * 0 ) ;'. Its shape lies inside the segment before it, which keeps the layer's default
extension, but KLayout's DEF reader joins the two ('Joining path ... because of short-edged begin or end segments')
and ends the joined path at the stub without extension, so the GDS lost up to 6 nm of metal at nine such ends that the
database has (sign-off's lvs check, gds/wires, run 31). A stub that ends its path is taken out here, which leaves the
database's own outline; a stub that a via follows stays, since the via stands at its end.

usage: def_trim_stubs.py DEF [MAX_NM]   (rewrites DEF in place; MAX_NM defaults to 5)
Exits 1 on a file that is not a DEF with a NETS section, and prints each stub that it takes out.
"""
import re
import sys

POINT = r"\(\s*(\d+|\*)\s+(\d+|\*)\s*\)"
STUB = re.compile(POINT + r"(\s*)\(\s*(\d+|\*)\s+(\d+|\*)\s+0\s*\)(?=\s*(;|\n\s*NEW\b))")


def main(path, max_nm):
    text = open(path).read()
    if not re.search(r"^DESIGN\s+\S+\s*;", text, re.M) or not re.search(r"^NETS\s+\d+\s*;", text, re.M):
        sys.exit(f"def_trim_stubs: {path} is not a DEF with a NETS section")
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    nets = text[start:end]
    taken = []

    def trim(match):
        x0, y0, space, x1, y1, _ = match.groups()
        if y0 == "*" and y1 == "*" and "*" not in (x0, x1):
            length = abs(int(x1) - int(x0))
        elif x0 == "*" and x1 == "*" and "*" not in (y0, y1):
            length = abs(int(y1) - int(y0))
        else:
            return match.group(0)
        if length == 0 or length > max_nm:
            return match.group(0)
        line = text.count("\n", 0, start + match.start()) + 1
        taken.append(f"line {line}: {match.group(0).split()[-4:]}")
        return f"( {x0} {y0} )"

    # A DEF in 1000 units per micron gives nanometres; other units scale the bound.
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        sys.exit(f"def_trim_stubs: {path} has no UNITS DISTANCE MICRONS")
    max_nm = max_nm * int(units.group(1)) / 1000
    nets = STUB.sub(trim, nets)
    with open(path, "w") as out:
        out.write(text[:start] + nets + text[end:])
    for item in taken:
        print("def_trim_stubs: took out the stub at " + item)
    print(f"def_trim_stubs: {len(taken)} stubs taken out of {path}")


if __name__ == "__main__":
    if len(sys.argv) not in (2, 3):
        sys.exit(__doc__)
    main(sys.argv[1], float(sys.argv[2]) if len(sys.argv) == 3 else 5.0)
