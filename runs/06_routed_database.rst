..
   ============================================================================
   06_routed_database.rst
   The routed 770 MHz database and its partial sign-off
   ============================================================================

==========================================
Run 06: routed database at 770 MHz
==========================================

1. Run
======

This run takes the netlist with six trace buffer entries from synthesis to
GDS in 2.5 minutes on four threads, with the fixes of runs 01 to 05. The
sign-off command then ran its slack, clocks and electrical checks on the
final DEF; the other checks were left to the whole sign-off run.

2. Changes from run 05
======================

The hold margin went from 5 to 10 ps. At 5 ps the fast corner kept 1.8 ps
after extraction, and the worst ends were port inputs (``fill_data`` into
the bank write registers), whose capture clock runs late against an early
reference under the 5% derates. At 10 ps it kept 3.7 ps for 500 more hold
buffers (6,115 against 5,619).

The partial sign-off of that database then failed one item:

::

    FAIL  electrical   12 of 13 items passed, 336 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_n

Repair on global routes had rebuilt the logic behind ``rst_n`` onto the
port's net. The floorplan now sets ``set_opt_config -keep_port_buffers 1``,
which the design keeps for every later step, and ``rst_n`` keeps its single
inverter.

3. Results
==========

The following table gives the final figures, from the flow's own
extraction (``make report-final``) and from the sign-off command.

===================================  =================  =================
Figure                               Flow extraction    Sign-off
===================================  =================  =================
Setup WNS, SS, func (ps)             31.8               42.5
Setup TNS, SS, func (ps)             0.0                0.0
Hold WNS, SS / TT / FF (ps)          18.1 / n/a / 4.9   16.0 / 10.2 / 5.3
Setup WNS, SS, shift (ps)            153.7              150.8
Register skew, SS (ps)               16.9               19.9
Mean clock arrival, SS / FF (ps)     356.3 / 199.2      364.5 / 204.7
Port registers from the mean (ps)    8.0                8.5
Clock slew at the registers (ps)     n/a                28.5
Setup WNS / TNS at 1.25 ns, SS (ps)  -16.9 / -118.5     n/a
Ends failing at 1.25 ns              17                 n/a
Global route overflow (gcell edges)  0                  n/a
Router markers                       0                  n/a
Cells (no fill, decap or tap)        59,796             n/a
Hold buffers inserted                5,891              n/a
SLVT share                           0.74%              n/a
Cell area (um2)                      8,119.9            n/a
Utilization (cells, taps, macros)    51.20%             n/a
Die (um)                             152.334 x 211.680  n/a
===================================  =================  =================

The sign-off run passed ``electrical``, ``slack`` and ``clocks``; its
register and port figures are over all corners, the worst shown.

4. Not checked
==============

The whole sign-off (function, logic, placement, routing, grid, IR drop, DRC
and LVS) was not run here. The setup figure at 1.25 ns was taken on the
770 MHz database with the period set in the constraints, for the ECO. The
macro paths rest on typical-only timing views and are estimates.
