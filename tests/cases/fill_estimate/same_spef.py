import re
import sys

# Two SPEF files hold the same parasitics when every net's section is the
# same once the name map's indices are read as names. The indices follow
# the database's nets, so a net added to the copy renumbers them.
REFERENCE = re.compile(r"\*(\d+)(?=[:\s]|$)")


def sections(path):
    text = open(path).read()
    head, _, rest = text.partition("*NAME_MAP\n")
    names = {}
    lines = rest.splitlines()
    at = 0
    while at < len(lines) and lines[at]:
        index, name = lines[at].split(" ", 1)
        names[index[1:]] = name
        at += 1
    nets = {}
    current = None
    for line in lines[at:]:
        line = REFERENCE.sub(lambda match: names.get(match.group(1), match.group(0)), line)
        if line.startswith("*D_NET "):
            current = line.split()[1]
            if current in nets:
                sys.exit(f"same_spef: {path} names net {current} twice")
            nets[current] = []
        if current is not None:
            nets[current].append(line)
    return head, nets


first_head, first = sections(sys.argv[1])
second_head, second = sections(sys.argv[2])
if first_head != second_head:
    sys.exit("same_spef: the headers differ")
if set(first) != set(second):
    sys.exit(f"same_spef: {len(set(first) ^ set(second))} nets are in one file only")
for net, lines in first.items():
    if lines != second[net]:
        sys.exit(f"same_spef: net {net} differs")
print(f"same_spef: equal, {len(first)} nets")
