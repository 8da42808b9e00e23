Runs
====

One row for each run of the flow that decided something. Slack is at the slow
corner (SS, late cells 1.10) in the functional mode with ideal clocks before
the clock tree. Hold, overflow and DRC count need the clock tree and routing,
so they are blank until those stages exist.

=====  ========  ===============  ==========  =========  ======  ========  =====  ==========  ==========================
Run    Commit    Stage reached    WNS (ps)    TNS (ps)   Hold    Overflow  DRC    Area (um2)  Decided
=====  ========  ===============  ==========  =========  ======  ========  =====  ==========  ==========================
P1     de6b178   detailed place   -37.3       -75.9                              22,158      RESEND_ENTRIES = 16 counted
P2     32cc91d   detailed place   +8.0        0                                  21,535      RESEND_ENTRIES = 8
=====  ========  ===============  ==========  =========  ======  ========  =====  ==========  ==========================

Records: ``p1_first_synthesis.rst``, ``p2_resend_entries.rst``.
