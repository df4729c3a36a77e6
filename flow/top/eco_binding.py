import pathlib
import sys

checks, setup_margin, hold_margin = pathlib.Path(sys.argv[1]), float(sys.argv[2]), float(sys.argv[3])
# The mode whose check missed its margins by most repairs next
worst = None
files = sorted(checks.glob("*.txt"))
if not files:
    sys.exit(f"no check results in {checks}")
for path in files:
    words = path.read_text().split()
    if len(words) != 9 or words[3] != "setup" or words[5] != "hold" or words[7] != "electrical":
        sys.exit(f"unreadable check result {path}: {' '.join(words)}")
    verdict, mode, corner = words[0], words[1], words[2]
    setup, hold, electrical = float(words[4]), float(words[6]), int(words[8])
    if verdict == "met":
        continue
    shortfall = max(setup_margin - setup, hold_margin - hold, 1.0 if electrical else 0.0)
    if worst is None or shortfall > worst[0]:
        worst = (shortfall, mode)
if worst is None:
    sys.exit(f"every check in {checks} is met")
print(worst[1])
