"""Splice the changed nets' new wiring into the patched DEF."""

import sys


def key(name):
    return name.replace("\\", "")


def sections(lines):
    """Index of each section's header and END line."""
    found = {}
    for number, line in enumerate(lines):
        words = line.split()
        if not words:
            continue
        if words[0] in ("VIAS", "NETS") and len(words) >= 2 and words[1].isdigit():
            found[words[0]] = [number, None]
        elif words[0] == "END" and len(words) == 2 and words[1] in found:
            found[words[1]][1] = number
    for name, (start, end) in found.items():
        if end is None:
            sys.exit(f"def_splice: section {name} has no END")
    return found


def entries(lines, start, end):
    """Net entries between a NETS header and its END, by name."""
    result = {}
    order = []
    current = None
    for line in lines[start + 1:end]:
        stripped = line.strip()
        if current is None:
            if not stripped:
                continue
            if not stripped.startswith("- "):
                sys.exit(f"def_splice: unexpected line in NETS: {stripped[:80]}")
            current = [line]
        else:
            current.append(line)
        if stripped.endswith(";"):
            name = key(current[0].split()[1])
            result[name] = current
            order.append(name)
            current = None
    if current is not None:
        sys.exit("def_splice: last net entry has no end")
    return result, order


def main():
    patched_file, routed_file, nets_file, out_file = sys.argv[1:5]
    patched = open(patched_file).read().split("\n")
    routed = open(routed_file).read().split("\n")
    changed = [key(name) for name in open(nets_file).read().split() if name]

    patched_at = sections(patched)
    routed_at = sections(routed)
    for name in ("NETS",):
        if name not in patched_at or name not in routed_at:
            sys.exit(f"def_splice: {name} missing")
    if "VIAS" in routed_at and "VIAS" not in patched_at:
        sys.exit("def_splice: the routed DEF has vias of its own and the patched one has no VIAS section")
    patched_nets, order = entries(patched, *patched_at["NETS"])
    routed_nets, _ = entries(routed, *routed_at["NETS"])

    for name in changed:
        if name not in patched_nets:
            sys.exit(f"def_splice: changed net {name} is not in the patched DEF")
        if name not in routed_nets:
            sys.exit(f"def_splice: changed net {name} is not in the routed DEF")
        if not any("ROUTED" in line for line in routed_nets[name]):
            print(f"def_splice: note: {name} has no wiring (a net of one pin)")
        patched_nets[name] = routed_nets[name]

    # The router may have made vias of its own, so the routed DEF's list,
    # which holds all of the patched one's, is taken.
    out = []
    start, end = patched_at["NETS"]
    via_range = patched_at.get("VIAS")
    skip_to = -1
    for number, line in enumerate(patched):
        if number <= skip_to:
            continue
        if via_range and number == via_range[0]:
            via_start, via_end = routed_at["VIAS"]
            out.extend(routed[via_start:via_end + 1])
            skip_to = via_range[1]
            continue
        if number == start:
            out.append(line)
            for name in order:
                out.extend(patched_nets[name])
            out.append(patched[end])
            skip_to = end
            continue
        out.append(line)
    open(out_file, "w").write("\n".join(out))
    print(f"def_splice: {len(changed)} nets spliced into {out_file}")


main()
