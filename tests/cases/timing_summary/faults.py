import json
import os
import re
import shutil
import sys

signoff, faults = sys.argv[1:3]


def copy(name):
    # The timing tree as links, so that a fault replaces only its own file.
    folder = os.path.join(faults, name)
    if os.path.exists(folder):
        shutil.rmtree(folder)
    os.makedirs(folder)
    shutil.copytree(os.path.join(signoff, "timing"), os.path.join(folder, "timing"),
                    copy_function=lambda source, target: os.symlink(os.path.abspath(source), target))
    shutil.copy(os.path.join(signoff, "report.json"), folder)
    return folder


def corner(folder, mode, prefix):
    base = os.path.join(folder, "timing", mode)
    names = [name for name in os.listdir(base) if name.startswith(prefix + "_")]
    if len(names) != 1:
        sys.exit(f"no {prefix} corner in {base}")
    return os.path.join(base, names[0])


def rewrite(path, change, what):
    text = open(path).read()
    new = change(text)
    if new == text:
        sys.exit(f"cannot plant {what}")
    os.remove(path)
    with open(path, "w") as handle:
        handle.write(new)


def paths(text):
    return re.split(r"(?=^Startpoint:)", text, flags=re.M)


copy("good")

# REPORT
folder = copy("no_figure")
report = json.load(open(os.path.join(folder, "report.json")))
names = [name for name in report["figures"] if name.startswith("hold_slack_shift_typ_")]
if len(names) != 1:
    sys.exit("no hold figure of shift at typ")
del report["figures"][names[0]]
json.dump(report, open(os.path.join(folder, "report.json"), "w"), indent=1)

folder = copy("no_report")
os.remove(os.path.join(folder, "report.json"))

# CORNERS
folder = copy("no_corner")
shutil.rmtree(corner(folder, "shift", "fast"))

# PATH REPORTS
folder = copy("no_group")
rewrite(os.path.join(corner(folder, "func", "slow"), "setup.rpt"),
        lambda text: "".join(path for path in paths(text) if "Path Group: tracker_loop\n" not in path), "the group")

folder = copy("cut_path")
rewrite(os.path.join(corner(folder, "func", "fast"), "hold.rpt"),
        lambda text: text[:text.rindex("slack (")].rsplit("\n", 1)[0] + "\n", "the cut path")


def failing(text):
    parts = paths(text)
    for index, path in enumerate(parts):
        if "Path Group: pclk\n" in path:
            parts[index] = re.sub(r"^(\s*)\d+\.\d+(\s+slack \()MET\)", r"\1-0.1234\2VIOLATED)", path, count=1, flags=re.M)
            break
    return "".join(parts)


folder = copy("failing_group")
rewrite(os.path.join(corner(folder, "func", "slow"), "setup.rpt"), failing, "the failing group")

# ENDPOINT TABLE
folder = copy("no_hold_rows")
rewrite(os.path.join(corner(folder, "func", "typ"), "sta.tsv"),
        lambda text: "".join(line for line in text.splitlines(True) if not line.startswith("slack\tmin\t")), "the rows")
