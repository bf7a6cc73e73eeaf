# CI run of 2f2d6b9: no space left on the device

The CI run on a clean checkout of 2f2d6b9 stopped after 417 s. `scripts/ci.py`
raised `OSError: [Errno 28] No space left on device` while it wrote a
check's `.result` file, and `make ci` ended with `Error 1`.

Cause. A clean clone of the same commit, run here with `.ci/run`, left
12 GB in `build/`. Of that, 11 GB were 148 precompiled headers
(`*__pch.h.fast.gch` and `*__pch.h.slow.gch`, about 75 MB each) from the 74
Verilator bench builds; object files and archives took 0.36 GB. The largest
folders were the interface bench (3.3 GB, 22 builds of the planted faults)
and the link unit bench (1.8 GB). Only the compile reads the headers.

Fix (86fc575). Each Verilator build deletes its `*.gch` files once it has
compiled: `scripts/run_tb.py` (the top-level benches and the DP16KD check),
the unit bench drivers of the beam, control, queue and link units, and the
queue's gate lockstep bench. `scripts/ci.py` prints the size of `build/`
after the last check.

Result. `.ci/run` on a clean clone of 86fc575, nothing else running:
`ci: 52 passed, 0 failed` in 10 min 30 s, `build folder: 1.4 GB`. A `du` of
`build/` every 15 s during the run saw at most 1,989 MB.
