# Test set-up

import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"

# make the model importable when pytest runs from any folder
if str(ROOT) not in sys.path:
    sys.path.insert(0, str(ROOT))
