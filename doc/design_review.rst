.. ---------------------------------------------------------------------------
.. design_review.rst : review findings, fixes and covering runs
.. ---------------------------------------------------------------------------

===================================
rx_steer design review
===================================

1 Findings
==========

The plan was reviewed before design work by reading concrete cases through
it. Each row below gives the failing case, its severity, the fix taken or the
reason for none, and the test or run that covers it. Testbench runs are named
by their plusargs (rx_steer testbench, section 2). Rows R1 to R6 come from a
second review of the plan, rows P1 onwards from the project's own work
(the protocol models), and rows RV1 to RV3 from the review of the plan's
revision after the first full pass.

The findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covering test or run
   * - DR1
     - Credits returned only when the least bank free count rose, so four
       headers to four banks cost four credits and returned one, and the link
       ran out of credits with every bank empty.
     - serious
     - One credit per freed entry of any bank. The initial grant of a class
       is one bank's capacity, so the credits outstanding never exceed one
       bank.
     - Message model (credit leak). Every testbench run ends with the credits
       back at their initial values. ``test=workload`` rate figure. Credit
       return latency on the routed netlist (open).
   * - DR2
     - Counts compared at finite width: a read held through a long refresh
       while marked io flits flow past half the window is held forever, and
       an unsigned compare releases early at a wrap.
     - serious
     - Window compare, hold evaluated and latched at the head only, and a
       lead stop at 192 for a bank and 48 for the io path, so a bank's lead
       reaches at most 197 and the io path's at most 49 (interface
       specification, section 5.4).
     - Message model with 2-bit counts. ``test=order_channel`` (each channel in
       turn not ready for over 400 core cycles under marked io traffic) and
       ``test=order_io`` (the reverse).
   * - DR3
     - Stored words had no room for the token and snapshots.
     - serious
     - Chunk as four (137,128) codes and a (28,22) code over token and io
       snapshot. io sideband with parity per 64 bits, snapshots in the first
       word, token and last in the second, and parity over the sideband.
     - Word layouts in the interface specification, section 6. Every run
       checks tokens and snapshots at the ports against the reference model.
   * - DR4
     - A link reset alone withdrew an io flit after its first beat, and a
       write header could leave without its chunk.
     - serious
     - The core side finishes the beat it presents and discards whole
       messages. A write header is delivered only in the same beat as its
       chunk, and an io flit is presented only when both beats are in the
       output stage.
     - ``test=link_reset``: link reset in traffic with ``io_ready``
       toggling and a write whose chunk is in the next flit, then a transfer
       in the first cycle after the reset.
   * - DR5
     - A core reset alone zeroed the core side while the link held credits
       and steering's counts stood high, so credits were lost and the next io
       flit waited for deliveries that never came.
     - serious
     - Read pointers are kept and advanced to the write pointers, the
       delivered counts are loaded from the dispatched counts after a quiet
       handshake with the link side.
     - Pipeline model (core reset event). ``test=core_reset``: core reset in
       traffic with a channel not ready and credits partly spent.
   * - DR6
     - A double-bit error in a marked header made its mark untrusted, and the
       io sideband had no protection.
     - serious
     - Marks in a flop FIFO beside each header lane, the uncorrectable rule,
       sideband parity and error counters.
     - ``test=errors``: single and double errors injected through the
       INJECT register in chunk data, the chunk's token field and the
       header word, and a sideband parity error.
   * - DR7
     - A 30 um column cannot carry the upper row's broadcast across the notch
       corner.
     - serious
     - Column of at least 45 um, outline sized from it.
     - Top global route with its congestion picture of the notch corner
       (runs/).
   * - DR8
     - The outline figures did not close, and the top had no rows for the
       channel-port buffers or the upper row's turns up to M7.
     - minor
     - Edge strips of 5 to 8 um and a recomputed outline.
     - Floorplan check script in CI, first placed top.
   * - DR9
     - A half flit of reads could carry seven headers against the unpacker's
       two a cycle, so the rate target had no defined traffic.
     - minor
     - At most two headers and two chunk starts in a half flit, stated in the
       flit format, with the malformed cases handled as the interface
       specification says (section 4.6).
     - ``test=workload`` prints its rate. ``test=malformed`` checks the
       error counter and the credits.
   * - R1
     - An io flit between a write's header and its chunk: the chunk's own io
       snapshot includes the io flit while the io flit waits for the write,
       so both paths hang, or the io flit overtakes the data.
     - serious
     - A chunk carries its header's token and io snapshot, and a marked write
       is delivered only when its header and chunk leave in one beat.
     - ``test=backpressure`` (an io flit between a marked write header and
       its chunk). Message model.
   * - R2
     - An uncorrectable snapshot at the io head waits for the banks' full
       dispatched counts, which include a younger marked bank message that
       itself waits for the io head.
     - serious
     - The dispatched count is captured once when the error is found, and the
       wait also ends when the other path's head waits for this path.
     - ``test=errors`` (double-bit error in a marked header with a marked io
       flit waiting) and ``test=error_latched`` (the other path's marked
       message held on its port). Message model (error event).
   * - R3
     - A core-only reset moved a read pointer in one step, so its Gray code
       changed in several bits and the link side could see a false value and
       return far too many credits.
     - serious
     - Read pointers are kept through a core-only reset and advance one
       entry a cycle during the discard.
     - ``test=core_reset`` (credits back to the grant). Pipeline model.
   * - R4
     - A reset of one domain cut a message in two: a half io flit after a
       core reset, or a beat lost in the link pipeline after a link reset.
     - serious
     - ``flit_ready`` falls only before a first half, except in a link
       reset. After a core reset the link side drops the chunk of a discarded
       write and returns its credit.
       An io flit starts at the port only when both beats are buffered.
     - ``test=core_reset`` (reset while a first half is accepted),
       ``test=link_reset``.
   * - R5
     - A short core reset let steering dispatch a marked message that
       survived, so the delivered count was one too high for good.
     - serious
     - The core side waits for the link side's quiet signal, sent once its
       pipeline is empty, before it loads the delivered counts.
     - ``test=core_reset`` (a short reset of about 3 ns). Pipeline model.
   * - R6
     - The token and io snapshot in the chunk word had no protection, so one
       flipped bit could hang both paths with no error flagged.
     - serious
     - A (28,22) SEC-DED code over the token and snapshot. The hold uses the
       header's snapshot, and the chunk's token is checked against it.
     - ``test=errors`` (single and double errors in the chunk's token
       field).

   * - P1
     - An erroneous head released because the other path's head waits for it
       could overtake a marked message that the other path had released but
       not yet delivered, since that message is no longer its head.
     - serious
     - The release also needs the other path's output stage to hold no
       undelivered marked message (new bank input ``msg_in_io_out_marked``
       and a gated ``head_wait``), and the io path uses ``head_wait`` only six
       cycles after its last marked delivery.
     - Message model (seeded variant without the condition fails).
       ``test=error_latched``.
   * - P2
     - A write whose data sits behind a later message that waits for a credit
       can never complete, and the credits it holds stop the other path.
     - serious
     - A rule on the link controller: a write's data is never held behind a
       later message that waits for a credit (interface specification,
       section 5.1).
     - Message model (seeded variant fails). ``test=write_data_first``.

   * - P3
     - The lead limits of 256 and 64 (half the window) let a path's count pass
       a head that waits on a captured count by more than half the window,
       and a negative lead of more than the limit also stopped the path that
       the head waited for.
     - serious
     - Lead stops at 192 for a bank and 48 for the io path, judged on the
       signed lead and applied to the messages loaded into the output stage,
       so that the lead (at most 197 and 49) and the messages the leading
       path can hold stay below half the window.
     - Pipeline and message models (seeded limits fail).
       ``test=order_channel`` and ``test=order_io``.
   * - P4
     - During the discard after a core reset both header lanes of a bank step
       at once. A second core reset in the discard, with a flit left open,
       can then write a header into a full lane.
     - serious
     - The discard steps a bank's header lanes, and its chunk lanes, in link
       order. A lane that the prefetch read ahead waits for the other.
     - Pipeline model (seeded variant fails). ``test=core_reset`` drives 41
       second core resets during a discard with a flit left open and passes,
       but it passes on the RTL before the fix too: the simulated
       synchronizers show both lanes' write pointers together, so the
       hazard cannot be reached from the ports.

   * - RV1
     - Moving clk_core to the bottom edge and the banks' clock pins to their
       south edges shortens only the top's trunk. A bank's edge pin still
       leaves about 208 um to its farthest register, so the farthest clk_core
       path is about 600 um (about 430 ps of insertion, 43 ps of OCV at every
       port hold check), and clk_link to the lower row grows from 443 to
       599 um, which costs the flit and credit ports about 11 ps of hold.
     - serious
     - All three clocks enter at the east end of the notch's bottom edge.
       Trunks run along the row channel and drop from M7 to each bank's clock
       area pins near its centre, so the farthest path of any clock is about
       450 um. Each clock has an insertion-delay target at each level, stated
       with the OCV it costs at the port hold checks (budget notes).
     - Clock tree stage of both levels: insertion delay and skew at the port
       registers (clock report script), hold buffers before and after, in a
       run record.
   * - RV2
     - Alternating output stage under a link reset alone. Register A presents
       the last transfer of write W0, register B holds all of W1, and ready
       is low. The reset discards B as a whole message, the select moves to B
       when A transfers, the next message loads A, and the port presents the
       empty B for ever. The io port stalls the same way with a whole flit in
       the hidden register.
     - minor
     - When a reset discards the hidden register, the select points at the
       register that loads next.
     - Testbench: a link reset alone and a core reset alone with a whole
       message in the hidden register and ready low, then traffic, which
       must resume on every port.
   * - RV3
     - A scan multiplexer ahead of each synchronizer's first stage puts a
       combinational cell in every crossing, which the crossing check reports
       unless the scan controls are known to be constant.
     - minor
     - The functional mode holds ``scan_en`` and ``test_mode`` at 0 by case
       analysis in the constraints that the crossing check reads, and the
       crossing entries give that reason. The reset synchronizer's test
       bypass passes the reset port through a gate of its own, an AND with
       ``test_mode``, whose output case analysis holds at 0: written as
       logic, synthesis had merged the bypass with the reset gating into
       complex gates that kept a redundant term of the port, and the bank's
       sign-off of ``06562f9`` reported 630 reset crossings through them.
     - Sign-off crossings group at both levels after the scan change.

2 Status
========

A row is closed when its covering test or run has passed on the design as it
stands. The status of each row is listed below; testbench runs passed at
commit ``6472fbb`` and later, and the models in the runs that ``make model``
records.

======= ========= ============================================================
Row     Status    Remaining
======= ========= ============================================================
DR1     closed    credit return 5 to 7 link cycles on the routed netlists
DR2     closed
DR3     closed
DR4     closed
DR5     closed
DR6     closed
DR7     closed    9 edges within the router's share at the notch corner;
                  detailed route with no violation (run record 10)
DR8     closed    floorplan check in CI; strips and outline placed
DR9     closed
R1      closed
R2      closed
R3      closed
R4      closed
R5      closed
R6      closed
P1      closed
P2      closed
P3      closed
P4      closed    on the pipeline model; no port-level test can reach it
RV1     closed    insertion at the top's port registers at SS within the
                  targets (clk_link 329.5 ps, clk_core 375.1 ps, was 546.3;
                  clk_axi 412.6 ps; ``make clock-report`` on the flow of
                  ``00e0a96``); the hold buffers did not fall (15,745 at the
                  top, 15,230 before; mostly scan hops in the io path, run
                  record 17), a listed weakness
RV2     closed    ``ready_extremes``, ``stall_link_reset`` and
                  ``stall_core_reset`` pass in the bench check of both
                  levels in the release run (run record 17), with mutants
                  and coverage run again there
RV3     closed    the bank's crossings pass with the bypass of ``e280a09``
                  (run record 16); the top's pass on the release layout
                  once the shift-mode entry no longer names the link
                  synchronizer's output (``0fd08ec``, run record 17)
======= ========= ============================================================
