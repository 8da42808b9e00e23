Runs
====

One row for each run of the flow that decided something. Slack is at the slow
corner (SS, late cells 1.10) in the functional mode. Runs P1 and P2 stop at
placement, with ideal clocks, so hold, overflow and DRC are blank there.

===  =======  ==================  ========  ========  =========  ========  ===  ==========  ======================================
Run  Commit   Stage reached       WNS (ps)  TNS (ps)  Hold (ps)  Overflow  DRC  Area (um2)  Decided
===  =======  ==================  ========  ========  =========  ========  ===  ==========  ======================================
P1   de6b178  detailed placement  -37.3     -75.9                               22,158      RESEND_ENTRIES = 16 counted
P2   32cc91d  detailed placement  +8.0      0                                   21,535      RESEND_ENTRIES = 8
R1   4d23497  GDS, full sign-off  +79.4     0         +2.5       0         0    22,783      clock tree and routing; IR drop missed
R2   1f43009  GDS, full sign-off  +25.8     0         +4.5       0         0    22,776      denser M8/M9 mesh; IR drop 1.30%
R3a  4a7da14  global routing      -122.4    -1012.1              27,603         21,964      default draw spreads the CRC; stopped
R3   4c6dea1  GDS, full sign-off  +51.8     0         +7.6       0         0    23,126      take-over rule; wide clock backbone
R4   81893dd  GDS, full sign-off  +38.5     0         +11.4      0         0    23,081      plan from the data flow; default draw
R5   0007eb4  GDS, full sign-off  +79.5     0         +13.2      0         0    23,297      trunk for sign-off's extraction
R6   f9c5a30  GDS, full sign-off  +122.6    0         +14.1      0         0    23,383      SRAM clock gates; 66.3 mW at TT
R7   f4fee5b  GDS, full sign-off  +178.7    0         +14.2      0         0    23,453      806 spare cells; south branch's balance
R8   18b3c8d  ECO 1, sign-off     +159.8    0         +14.2      0         0    23,453      SRAM clocks off in shift; 19 spares
R8a  b80793a  ECO 1, sign-off     +178.7    0         +14.2      0         0    23,453      enable ahead of buffer; not released
===  =======  ==================  ========  ========  =========  ========  ===  ==========  ======================================

From R1 on, slack is sign-off's, with extracted parasitics and propagated
clocks; hold is at the fast corner (FF, capture-clock cells 1.08 late), and
area is that of the cells, taps and macros (64.1% of the 35,544 um2 core in
R1).

Run R3a stopped when global routing overflowed. Its slack and area are
those of the placed layout, and its overflow is that of the repair after the
first global route.

Records: ``p1_first_synthesis.rst``, ``p2_resend_entries.rst``,
``r1_first_signoff.rst``, ``r2_supply_mesh.rst``, ``r3_takeover_trunk.rst``
(R3a and R3), ``r4_placement_clock.rst`` (R4, with the placement trials T0
to T8 on three draws each and the clock tree's trials),
``r5_clock_extraction.rst`` (R5, with the comparison of the two extractions
with a hand calculation, the clock trials A1 to A7 and the DRC windows read),
``r6_power.rst`` (R6, with the power breakdown by unit, kind and cause, and
the trials R6a to R6j), ``r7_spares.rst`` (R7, the spare cells, with the
trials R7a to R7e and the DRC windows read), ``r8_eco1.rst`` (R8, ECO 1 on
R7, with its change list, the attempts at holding the other wires and the
DRC windows that it changed). ``signoff.csv`` holds the figures that the
sign-off command compares later runs with: those of R7 under ``isv``
(``signoff run signoff/isv.toml --record``) and those of R8 under
``isv_eco1`` (``signoff run signoff/isv_eco1.toml --record``).
``release_1.0.rst`` records the release of R4's layout as 1.0 (commit
d28a3c0), ``release_1.1.rst`` that of R5's as 1.1, ``release_1.2.rst``
that of R6's as 1.2, ``release_1.3.rst`` that of R7's as 1.3, ``release_1.4.rst``
that of R8's, ECO 1 on 1.3, as 1.4.
