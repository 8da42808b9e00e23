Macaque-ISV interface
=====================

Ports
-----

Every output comes from a flop and every data input goes into one, except the
two handshake inputs ``out_ready`` and ``rr_ack`` (with ``rr_ack_tag``), which
act in the cycle they arrive.

==================  =====  =====  =========  ================================================
Port                Dir    Width  Clock      Meaning
==================  =====  =====  =========  ================================================
clk                 in     1                 core clock, 800 MHz
rst_n               in     1      async      core reset, active low
in_valid            in     1      clk        ingress beat valid
in_ready            out    1      clk        ingress can take a beat (a flop)
in_data             in     512    clk        message bytes, byte 0 on bits 7:0
in_len              in     7      clk        length in bytes, 1 to 64 are valid
in_session          in     7      clk        session number
in_seq              in     32     clk        sequence number
in_posdup           in     1      clk        possible-duplicate flag
out_valid           out    1      clk        egress beat valid
out_ready           in     1      clk        egress sink can take a beat
out_data            out    512    clk        message bytes
out_len             out    7      clk        length in bytes
out_session         out    7      clk        session number
out_seq             out    32     clk        sequence number
rr_req              out    1      clk        resend request presented
rr_tag              out    5      clk        tag of the request
rr_session          out    7      clk        session of the request
rr_seq              out    32     clk        first missing number
rr_last             out    32     clk        last missing number
rr_ack              in     1      clk        acknowledge
rr_ack_tag          in     5      clk        tag being acknowledged
pclk                in     1                 APB clock, 200 MHz
presetn             in     1      async      APB reset, active low
apb_psel            in     1      pclk
apb_penable         in     1      pclk
apb_pwrite          in     1      pclk
apb_paddr           in     12     pclk       byte address
apb_pwdata          in     32     pclk
apb_prdata          out    32     pclk
apb_pready          out    1      pclk       always high: every access takes two cycles
apb_pslverr         out    1      pclk
apb_irq             out    1      pclk       an event is waiting and IRQ_ENABLE is set
scan_en             in     1                 scan shift enable
test_mode           in     1                 test mode, holds both resets inactive
scan_in             in     16                scan chain inputs
scan_out            out    16                scan chain outputs (tied low in the RTL)
==================  =====  =====  =========  ================================================

Bytes of ``out_data`` past ``out_len`` are those that the ingress beat carried
there.

Handshakes
~~~~~~~~~~

An ingress beat transfers on a rising ``clk`` edge where ``in_valid`` and
``in_ready`` are both high. ``in_valid`` and the ingress fields may change or
fall while ``in_ready`` is low, and only a transfer edge takes a beat. An
egress beat transfers where ``out_valid`` and ``out_ready`` are both high;
``out_valid`` and the fields hold until then. A resend request is presented
while ``rr_req`` is high; it completes on the edge where ``rr_ack`` is high and
``rr_ack_tag`` equals ``rr_tag``, and ``rr_req`` is low in the next cycle. An
acknowledge in any other cycle, or with another tag, changes nothing but the
ack-error counter. The fields ``rr_tag``, ``rr_session``, ``rr_seq`` and
``rr_last`` hold while ``rr_req`` is high.

A tag can be presented again as soon as its request is acknowledged, also
before the numbers of the earlier request have been resent. This happens when
a session with no free entry takes over its own open entry (specification,
section Resend requester). The host should treat each presented request on
its own and keep resending the earlier range.

Out of reset, ``in_ready`` is high exactly while at most one of the two
ingress skid entries is in use. A beat goes to the skid buffer when the
pipeline stalls, when a command or deferred request transaction takes the
ingress stage in its cycle, or when older beats already wait there. At one
message per cycle an in-order message reaches ``out_valid`` 4 cycles after it
is taken. After a stall it takes 5 cycles until the input goes idle.

Registers
---------

APB accesses take two cycles and never wait. The registers marked core depend
on the core, because CMD starts a command there and the others hold what a
command brought back. Any access to a core register while STATUS.core_ready
reads 0 ends with ``apb_pslverr``, and so does a write to CMD while STATUS.busy
is set. An access whose setup phase ends while the APB side is still in reset,
including the first two ``pclk`` cycles after ``presetn`` rises, also ends with
``apb_pslverr``. An access that ends with ``apb_pslverr`` reads 0 and changes
nothing. Unused addresses read 0 and ignore writes without an error.

=======  ============  ======  ====  ======================================================
Offset   Name          Access  Core  Fields
=======  ============  ======  ====  ======================================================
0x000    ID            R             0x4953_5601
0x004    STATUS        R             [0] core_ready: the core is out of reset;
                                     [1] busy: a command is in progress;
                                     [2] cmd_error: the last command was cut by a core reset,
                                     cleared by the next CMD write that starts a command;
                                     [3] event_pending: the event FIFO is not empty
0x008    IRQ_ENABLE    RW            [0] drives ``apb_irq`` with STATUS.event_pending
0x010    CMD           W       core  [2:0] opcode (below); a write starts the command
0x014    CMD_SESSION   RW            [6:0] session; [8] enable, for SETUP
0x018    CMD_SEQ       RW            [31:0] first expected number, for SETUP
0x020    RESULT0       R       core  first result word of the last command
0x024    RESULT1       R       core  second result word of the last command
0x040-   COUNTER0-15   R       core  counter snapshot, one word each (0x040 + 4 x index)
0x07C
=======  ============  ======  ====  ======================================================

``apb_paddr[1:0]`` are ignored. Apart from ID, bits outside the named fields
read 0 and ignore writes. Writes to the read-only registers are ignored and
CMD reads 0, without an error of their own.

Commands
~~~~~~~~

======  ==========  =====================================================================
Code    Name        Effect
======  ==========  =====================================================================
1       SETUP       session CMD_SESSION gets expected number CMD_SEQ and the enable bit
                    CMD_SESSION[8]; its window, requests, held slots, stash and ring
                    words are cleared. It takes effect in pipeline order: messages
                    accepted before it finish under the old state. RESULT0 and
                    RESULT1 read 0 afterwards
2       STATUS      RESULT0 = expected number of session CMD_SESSION; RESULT1 = [7:0]
                    occupancy (bit p - 1 for position p), [16:8] requested by position
                    0 to 8, [24] enabled, [25] waiting, [26] redo. The state is taken
                    after every transaction ahead of the command in the pipeline. For
                    a disabled session the window fields (bits 7:0, 16:8, 25 and 26)
                    read 0, since a core reset does not clear them and a set-up does.
                    RESULT0 still reads the expected number in the tracker RAM, which
                    neither reset clears. Before the first set-up since power-on it is
                    undefined
3       SNAPSHOT    COUNTER0 to COUNTER15 take the counters' values of one core cycle,
                    and RESULT0 and RESULT1 read 0 afterwards
4       POP_EVENT   RESULT0 = sequence number of the oldest event, RESULT1 = [31] valid,
                    [10:8] code, [6:0] session; the event leaves the FIFO. With the FIFO
                    empty, both words are 0
0, 5-7  (unknown)   no effect, and RESULT0 and RESULT1 read 0 afterwards
======  ==========  =====================================================================

A write to CMD starts a command, and STATUS.busy rises in the same APB access.
The command keeps a copy of CMD_SESSION and CMD_SEQ taken at the CMD write, so
both may be rewritten while it is busy. STATUS.busy falls after RESULT0 and
RESULT1 hold the result, once the handshake between the clock domains has
fully returned to idle. Only SNAPSHOT updates COUNTER0 to COUNTER15. After
either reset, RESULT0, RESULT1 and the counter registers read 0 until a
command fills them.

Counters
~~~~~~~~

All counters are 32 bits and wrap. They count in the core clock domain and are
read only through SNAPSHOT. A counter update in the cycle of a snapshot is
either in it or not; the order is free.

=====  ===================  ============================================
Index  Name                 Counts
=====  ===================  ============================================
0      accepted             messages accepted in order (d = 0)
1      held                 messages held
2      released             held messages released
3      drop_invalid         disabled session or bad length
4      drop_early_dup       window position already held
5      drop_no_slot         no free hold slot
6      drop_beyond          beyond the window
7      drop_far             far beyond the window
8      posdup_match         possible duplicates whose digest matched
9      posdup_mismatch      possible duplicates whose digest differed
10     stale                stale messages
11     requests             resend requests made (entries allocated)
12     ack_errors           acknowledges ignored
13     event_overflow       events lost to a full event FIFO
14     egress               beats transferred at the egress port
15     setups               SETUP commands performed
=====  ===================  ============================================

Events
~~~~~~

The core keeps a 16-entry event FIFO. An event is written for a beyond drop
(code 1), a digest mismatch (code 2), a stale message (code 3) and a far drop
(code 4). Each transaction writes at most one event, in D5, so the FIFO takes
at most one a cycle, in pipeline order. An event that finds the FIFO full is
lost and counted, even when a POP_EVENT frees an entry in the same cycle.

Resets
------

``in_ready``, ``out_valid`` and ``rr_req`` fall at the first ``clk`` edge after
``rst_n`` falls, because their flops reset synchronously. A beat offered at the
ingress port on that edge is lost. While the core is in reset its state is
cleared (every session disabled, every hold slot free, every entry free,
counters and event FIFO empty), and STATUS.core_ready reads 0 once the reset
has crossed to ``pclk``. ``in_ready`` rises one ``clk`` cycle after the core's
synchronized reset is released, which is on the third ``clk`` edge after
``rst_n`` rises, or the fourth when ``rst_n`` rises close to an edge.

A command in progress when the core enters reset ends with STATUS.cmd_error
set and no result. A command counts as cut when the core reset reaches the APB
side no later than its acknowledge. One acknowledged earlier ends without
cmd_error, and its result reads 0 like every result after a core reset.

While ``presetn`` is low the core keeps running. A command that the core has
already started completes in the core but is not acknowledged, so its result is
not reported, while a SETUP still takes effect. The minimum length of each
reset is given in the Macaque-ISV specification, section Resets.
