Release 1.1 ECO on the 1.0 database
===================================

Runs r36 and r37 are the release 1.1 ECO (``make eco1``, then the sign-off
command on ``signoff/txc_eco1.toml``, ``make eco1-timing`` and ``make
eco1-own-checks``) in the main checkout, on the 1.0 build of r32, whose
final database is the start of the ECO. Neither is a run from a clean
checkout with an empty build folder; that run is still to be made.

Trials before r36
-----------------

The first trials ran the ECO stage by hand on r32's database and stopped
early. Each left a fix in the stage:

- The detailed router read about 50 spacing violations between the 1.0 clock
  wires and the supply rails, ripped up 1.0 nets to mend them and stopped
  on ``[ERROR DRT-1231] Pin hrdata\[17\]$_SDFFE_PN0P_/SE does not have access
  point``, a scan enable pin that the change does not touch. With the clock
  nets' double-spacing rule taken off for the route and put back after it,
  the router went from 328 violations after its first round to 0 in its
  fourth, and it has not stopped since. A filler is also kept beside each
  new cell.
- The next-state comparison, with the counters held in their rare states,
  failed bit 0 of seven counters, whose select gate took a value that is
  right only while the counter is not saturated::

    12849 registers compared, 7 differ, 0 missing, 0 extra; 163 outputs, 0 differ
    differs: u_registers.counter[128]$_SDFFE_PN0P_

  The finder now takes a select value only where it also holds with
  saturated counters, and the comparison passed at three seeds.
- The sign-off frozen check could not read the final netlist: ``Cannot add
  cell `\eco1_clear_all' because a signal with the same name was already
  created``. New cells are now named apart from nets.

r36: the clear from the 1.0 CONTROL write net
---------------------------------------------
