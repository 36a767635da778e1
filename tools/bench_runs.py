#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# bench_runs.py: testbench files and runs from design.json
# ----------------------------------------------------------------------------

"""Print what the simulation rules need from the design description.

  files              RTL files, then the testbench files, one a line
  top                top module of the testbench
  runs               plusargs of every listed run, one run a line
  run TEST SEED      plusargs of one run: +test and +seed, then the other
                     plusargs of the first listed run of TEST
"""

import json
import sys


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    with open(sys.argv[1]) as handle:
        design = json.load(handle)
    bench = design["bench"]
    what = sys.argv[2]

    if what == "files":
        print("\n".join(design["files"] + bench["files"]))
    elif what == "top":
        print(bench["top"])
    elif what == "runs":
        print("\n".join(bench["plusargs"]))
    elif what == "run" and len(sys.argv) == 5:
        test, seed = sys.argv[3], sys.argv[4]
        words = [f"+test={test}", f"+seed={seed}"]
        for entry in bench["plusargs"]:
            args = entry.split()
            if f"+test={test}" in args:
                words += [word for word in args if not word.startswith(("+test=", "+seed="))]
                break
        print(" ".join(words))
    else:
        sys.exit(__doc__)


if __name__ == "__main__":
    main()
