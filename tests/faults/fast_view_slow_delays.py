# deliberate test bug: writes the slow corner's timing model in place of the fast one, as a session with both corners loaded does
import sys
from pathlib import Path

slow = sys.argv[1] if len(sys.argv) > 1 else "build/views/scatter_classifier_slow.lib"
fast = sys.argv[2] if len(sys.argv) > 2 else "build/views/scatter_classifier_fast.lib"
slow_library = f"library ({Path(slow).stem})"
fast_library = f"library ({Path(fast).stem})"
text = open(slow).read()
assert text.count(slow_library) == 1, "the slow model does not name its library once"
open(fast, "w").write(text.replace(slow_library, fast_library))
