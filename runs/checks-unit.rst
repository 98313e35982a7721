checks unit testbenches
=======================

``scripts/run_unit.sh`` builds the five unit testbenches (the frame engine at 92 and 184 lanes,
search, frame_rx, the message link and the SPI registers) and runs each, the seeded ones with
three seeds. On the RTL of commit 0649d8d every run passed: 27 passed, 0 failed, in about 63 s
on 4 threads.

The script was seen to fail on bad inputs. With a copy of the case files in which one expected
data digit of the frame engine's first job and the expected row count of the first job of the
search's rules case were changed, and ``UNIT_CASES`` pointing at that copy, it ended with
24 passed, 3 failed and exit status 1 (``frame_engine_184`` and ``frame_engine_92`` on "data
differ", ``search_rules`` on its job count). With ``PDK_ROOT`` pointing at a missing folder,
every build failed with its own error line and the script exited 1.

Not checked by this script: the unit benches run in the two-state simulator only, and a job that
never returns a result shows only as the frame engine bench's 2 ms time-out.
