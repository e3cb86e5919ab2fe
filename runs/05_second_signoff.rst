Second full sign-off, recorded
==============================

``make signoff SIGNOFF_ARGS=--record`` rebuilt the layout of commit 33ef566 (run R3) and ran
every check of the sign-off command and the project's own checks, in 25 minutes. Every check
passed but ir. Routing and record printed FAIL only for the rows of the pending list that nothing
failed under any more (the two M5 faults at the notch were gone, and the run wrote
``runs/signoff.csv``), so with those rows taken out the verdict is SIGNOFF OPEN.

Figures
-------

=========================================  ==========================================
Figure                                     F3
=========================================  ==========================================
Setup WNS, func and func_sw_off, SS        +23.7 ps (TT +240 ps, FF +302 ps)
Setup WNS, scan_shift, SS                  +1,304 ps
Hold WNS, worst (FF, every mode)           +6.2 ps
Clock latency, skew, port skew             247 ps, 31.8 ps, 11.8 ps
Clock-pin slew at the typical corner       45.2 ps (limit 60)
Router violations, DRC                     0, 0
Logic cells, cell area                     49,879, 9,590 um2
Wire length                                470,010 um
Power of the cancel burst                  109.7 mW
SLVT share (own check)                     11.2% of 60,916 instances
=========================================  ==========================================

IR
--

The drop is unchanged from F2, since the grid is the same::

    fail drop/VDD: 6.843 % (at most 2.4), 47.9 mV at u_bank3.u_open_ram.u_macro (196.7, 13.92)
    fail drop/VSS: 6.7597 % (at most 2.4), 47.3 mV at u_bank3.u_open_ram.u_macro (196.7, 13.92)

It stays in the pending list with its cause. The specification models each macro at its
estimate when active, while sign-off adds the estimate to the macro's own Liberty power, so the
load is 109.7 mW against the plan's 48 mW. At the plan's load this grid would still drop about
3%, so the grid over the macro columns needs work as well.
