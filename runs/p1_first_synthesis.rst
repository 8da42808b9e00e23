P1: first synthesis and placement at 16 resend entries
======================================================

The first full-size synthesis of ``isv`` with ``RESEND_ENTRIES`` = 16, taken
through floorplan, scan swap, power grid, global placement, stitching and
detailed placement with ``make place`` (8 threads), on the sources of commit
de6b178.

==============================  =================
Figure                          Value
==============================  =================
cells at synthesis              57,884
registers                       19,321
inferred clock gates            2,859
synthesized area (um2)          18,767 with 8,989 of macros
core (um)                       225.88 x 161.46
utilization at the floorplan    52.0%
utilization after placement     61%
worst setup slack, SS (ps)      -37.3
total negative slack (ps)       -75.9, 4 endpoints
trial global route              17.9% of tracks, no overflow
==============================  =================

Worst paths after placement::

  -37.3  scan_en -> u_tracker.deferred_candidate_session[1]/SE   19 buffers, no logic
  -17.8  tracker RAM read data -> u_requester.pending_need[6]      19 cells plus buffers
  -15.1  u_ingress.i_session[1] -> u_tracker.t_window[40]          13 cells plus 16 buffers

The worst path is the scan enable tree timed at 1.25 ns with its 500 ps port
budget, because the flow leaves ``scan_en`` free in the functional mode. The
next two are the requester's need logic behind the tracker RAM read and the
window-advance loop with its forwarding select, both inside the budget of the
trial netlist (-62 ps) but without margin for the clock tree.

The cell count at synthesis is 16% above the planned 50,000 placed cells
before any scan, tree or repair cells. The window flops (52 bits for each of
128 sessions) and the 19,000 registers with an inverter each (ASAP7's scan
flop has only a QN output) account for most of the difference, so the next
run sets ``RESEND_ENTRIES`` to its lowest accepted value.
