import sys
from pathlib import Path

source, line, change, target = sys.argv[1:]

text = Path(source).read_text()
count = text.count(line)
if count != 1:
    sys.exit(f"{source}: '{line}' found {count} times, expected once")

Path(target).write_text(text.replace(line, change))
