"""Copies the path with the smallest slack out of a sign-off timing report."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("report")
parser.add_argument("excerpt")
parser.add_argument("--title", required=True)
args = parser.parse_args()

try:
    text = open(args.report).read()
except OSError as error:
    sys.exit(f"path_excerpt: {error}")

# One block a path, from its Startpoint line to its slack line
paths = []
for block in re.split(r"\n(?=Startpoint: )", text):
    if not block.startswith("Startpoint: "):
        continue
    match = re.search(r"^\s+(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)\s*$", block, re.MULTILINE)
    if not match:
        sys.exit(f"path_excerpt: a path in {args.report} has no slack line")
    paths.append((float(match.group(1)), block[:match.end()]))
if not paths:
    sys.exit(f"path_excerpt: no path in {args.report}")

slack, path = min(paths)
with open(args.excerpt, "w") as excerpt:
    excerpt.write(f"{args.title}\n")
    source = "/".join(args.report.split("/")[-3:])
    excerpt.write(f"Written by checks/path_excerpt.py from sign-off's {source}: the worst of its {len(paths)} paths,"
                  " times in ns.\n\n")
    excerpt.write(path.rstrip() + "\n")
print(f"PATH_EXCERPT {args.excerpt}: slack {slack:.4f} ns of {len(paths)} paths")
