Second whole sign-off of the lane
=================================

The lane was rebuilt with ``make all`` on commit 56f7b2d, after three fixes that followed the
first run:

- the window clamp in ``lane_ctl`` uses every bit of ``job_win`` (structure);
- ``lane_ctl`` keeps its response owners in a packed vector (rtl). The check's reader lays an
  unpacked array of bits out from its top bit, while synthesis names element k ``owners[k]``,
  so the check paired each owner with its mirror, and the 554 registers that read an owner
  differed. The derotator's products were not the cause;
- Metal1 is blocked for 0.22 um round each SRAM (drc). The router had spaced wires 0.18 um
  from the SRAM's obstruction, and 16 of them ran 0.21 um under the 256x64's 2.07 um edge rail
  (rule M1.e).

``signoff run signoff/eq_lane.toml --record`` then passed 29 checks. The only failure was the
check of the open items: the row ``eq_lane:record`` had nothing failing under it, because the
run wrote ``runs/signoff.csv`` itself. The row was removed and the run repeated on commit
2ee5a4b, with the same layout. That run gave SIGNOFF PASS with 30 checks passed and frozen,
rebuilt, levels and faults not applicable (``excerpts/eq_lane_signoff.txt``). Its static IR
drop was 0.022% at the workload's 12.7 mW and its utilization 56.4% after routing.

============ ========== ==========
Figure       First run  Second run
============ ========== ==========
Setup slack  +1.833 ns  +1.747 ns
Hold slack   +0.040 ns  +0.030 ns
Power        12.945 mW  12.661 mW
Cell area    431,340    435,866 um2
Die area     1.031 mm2  1.041 mm2
Failed       5 checks   1 (record), then none
============ ========== ==========
