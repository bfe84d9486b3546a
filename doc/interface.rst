Trakai-TSU interface
====================

This document specifies what you see at the pins and registers of ``tsu`` and of its partition ``tsu_port``. It is written to verify from. Timing budgets and the floorplan are in the plan (``doc/spec.rst``).

Formats
-------

Time
~~~~

Every time in the block is 96 bits wide.

========  ==========  ===========================================================
bits      field       meaning
========  ==========  ===========================================================
95:48     seconds     unsigned, wraps at 2^48
47:16     ns          nanoseconds, 0 to 999,999,999
15:0      fraction    units of 2^-16 ns; bit 0 is the step epoch in every stamp
========  ==========  ===========================================================

T(c) is the time counter's value in core cycle c (see Time of day). Durations (residence time, latencies, asymmetry, step) are counted in units of 2^-16 ns. Every sum or difference of times wraps at 10^9 ns, with a carry into or a borrow from the seconds. Bit 0 of the fraction is not part of the time. It carries the step epoch, which toggles at every applied step or set, so any comparison of two times ignores it.

Streams
~~~~~~~

Every stream (egress, receive tap and transmit) moves one beat of 16 byte lanes per cycle. Lane i is ``data[8*i+7:8*i]`` with its control flag ``ctrl[i]``. Lane 0 is first on the wire. A lane with its control flag set carries a control character.

=========  =====  ===============================
character  code   use
=========  =====  ===============================
Idle       0x07   between frames
Start      0xFB   first byte of the preamble, lane 0 or lane 8 only
Terminate  0xFD   first byte after the FCS, any lane
Error      0xFE   replaces data that could not be sent
=========  =====  ===============================

A frame on the wire is the Start character, six bytes of 0x55, the SFD 0xD5, the MAC frame with its FCS, and the Terminate character. The wire offset of a byte counts from lane 0 of the beat that holds the Start character, so the MAC frame begins at wire offset 8 (Start in lane 0) or 16 (Start in lane 8). One beat can hold the end of one frame and the Start of the next (Terminate in lanes 0 to 7, Start in lane 8). The FCS is the CRC-32 of IEEE 802.3 over the MAC frame. Every frame on ``eg{n}`` is at least 64 bytes from its destination address through its FCS (IEEE 802.3 minFrameSize), so configuration frames are padded.

Top level ``tsu``
-----------------

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

==================  =====  ===================================================================
port                dir    function
==================  =====  ===================================================================
core_clk            in     1.0 GHz core clock
rx_clk0-rx_clk3     in     recovered receive clock of port n, 781.25 MHz +/-100 ppm
tx_clk              in     transmit clock of all four ports, 781.25 MHz
scan_clk            in     scan shift clock, 100 MHz
core_rst_n          in     core reset, active low, asynchronous assertion
rx_rst_n0-3         in     receive reset of port n, active low, asynchronous
tx_rst_n            in     transmit reset, active low, asynchronous
tod_sync            in     core_clk pulse that applies armed time writes
test_mode           in     0 in ``func``, 1 in ``shift``
scan_en             in     0 in ``func``, 1 in ``shift``
scan_in[81:0]       in     scan chain inputs
scan_out[81:0]      out    scan chain outputs, 0 while ``test_mode`` is 0
==================  =====  ===================================================================

Scan chains 0 to 41 belong to the top's own flops. Chains 42+10n to 51+10n are the chains of partition n (``g_column[n].u_port``). Every chain holds at most 400 flops of one clock domain.

Per port (n = 0 to 3)
~~~~~~~~~~~~~~~~~~~~~

========================  =====  ==========  ==========================================================================================================
port                      dir    clock       function
========================  =====  ==========  ==========================================================================================================
eg{n}_data[127:0]         in     core_clk    egress beat from the switch
eg{n}_ctrl[15:0]          in     core_clk    control flags of the egress beat
eg{n}_ts[95:0]            in     core_clk    ingress time of the frame, read with its Start beat
eg{n}_valid               in     core_clk    beat offered
eg{n}_ready               out    core_clk    beat taken when valid and ready are both high
its{n}_ts[95:0]           out    core_clk    ingress timestamp of a received frame
its{n}_valid              out    core_clk    one cycle per timestamp
rx{n}_data[127:0]         in     rx_clk{n}   receive beat, tapped from the PCS
rx{n}_ctrl[15:0]          in     rx_clk{n}   control flags of the receive beat
rx{n}_valid               in     rx_clk{n}   receive beat present
rx{n}_lane_wr             in     rx_clk{n}   deskew depth update
rx{n}_lane_sel[4:0]       in     rx_clk{n}   PCS lane (0 to 19) of the update
rx{n}_lane_depth[5:0]     in     rx_clk{n}   deskew depth of that lane, in units of 0.64 ns
rx{n}_am_sync             in     rx_clk{n}   lanes 0-7 of this beat came from PCS lane ``rx{n}_am_lane``
rx{n}_am_lane[4:0]        in     rx_clk{n}   PCS lane at an alignment marker resynchronization
rx{n}_am_slip             in     rx_clk{n}   lanes 0-7 of this beat come from the PCS lane after the expected one, and the rotation continues from there
tx{n}_data[127:0]         out    tx_clk      transmit beat
tx{n}_ctrl[15:0]          out    tx_clk      control flags of the transmit beat
========================  =====  ==========  ==========================================================================================================

The lane rotation moves two PCS lanes with each valid beat and holds otherwise. ``rx{n}_am_sync`` and ``rx{n}_am_slip`` act only with a valid beat.

Egress interface
~~~~~~~~~~~~~~~~

A beat is taken in every cycle in which ``eg{n}_valid`` and ``eg{n}_ready`` are both high. From the beat with the Start character through the beat with the Terminate character, ``eg{n}_valid`` must be high in every cycle in which ``eg{n}_ready`` is high. Between frames ``eg{n}_valid`` may be low. ``eg{n}_ts`` is read in the cycle in which the Start beat is taken and is ignored otherwise.

``eg{n}_ready`` is high in 25 cycles of every 32, with its seven low cycles spread over the 32 (never two low cycles in a row). This matches the transmit rate of 781.25 MHz. The pacer may take one extra slot, or skip one, to hold the TX FIFO at its set occupancy. Two such adjustments are at least 32 cycles apart, so any 32 consecutive cycles hold 24, 25 or 26 ready cycles, and a skipped slot never makes two low cycles in a row either. ``eg{n}_ready`` is low while ``core_rst_n`` is low, while the port's transmit path is in reset or restarting, and while the port is disabled (port 0 excepted, see Configuration). While the port is enabled, ``eg{n}_ready`` is low from the second core cycle after ``tx_up`` of partition n falls, and rises at the first pacer slot from the second cycle after ``tx_up`` rises.

Every beat taken on ``eg{n}`` leaves on ``tx{n}`` in the same order. A ready cycle in which the switch offers no beat (between frames) is carried as a beat of Idle characters. The latency from the cycle in which a beat is taken to the cycle in which it enters the partition is exactly 24 core cycles.

Ingress timestamps
~~~~~~~~~~~~~~~~~~

Every Start character received in lane 0 or lane 8 of a valid ``rx{n}`` beat produces exactly one pulse of ``its{n}_valid`` with the frame's ingress time on ``its{n}_ts``, in the order in which the frames were received, unless one of the exceptions below applies. The stamp is the counter's time, less the port's RX_LATENCY, plus 0.64 ns for a Start in lane 8, less the deskew depth of the PCS lane that carried the Start block (depth times 0.64 ns), so that it gives the time at which the Start left the medium. A deskew depth sampled on ``rx{n}_lane_wr`` in the same ``rx_clk{n}`` cycle as a Start's beat, or earlier, applies to that Start. The stamp's bit 0 is the step epoch at the time the stamp was formed.

A Start in any other lane is not stamped and is counted in RX_DROPn, once per beat however many such Starts the beat holds. So is a Start that finds the event FIFO full, and one received while the receive side is restarting. When a beat holds Starts in lanes 0 and 8, the lane-0 Start is stamped and the lane-8 Start is counted in RX_DROPn. A beat whose Start in lane 0 or 8 finds the event FIFO full, and that also holds Starts in other lanes, counts twice. RX_DROPn takes every count, even when every beat carries such a Start. The event FIFO holds four events. It never fills while Starts in lanes 0 and 8 come at most once in two beats. A Start received while ``rx_rst_n{n}`` is low, or in the two ``rx_clk{n}`` cycles after it rises, is not seen at all. While ``events_enable`` is low, a Start is neither stamped nor counted, so a disabled port drains and goes inactive even while frames keep arriving. Stamps queued before a port is disabled are delivered while it drains. ``its{n}_valid`` is low once the port is inactive (STATUS bit n clear).

RX_LATENCYn is the delay from the point that the stamp refers to up to the cycle in which the stamp is formed. Its reset value, 8 ns, is the path inside the block, so with it the stamp refers to the receive tap, and software adds the PCS and PMA delay to it. Let c0 be the core cycle during which the ``rx_clk{n}`` edge that sampled the Start beat occurred. With RX_LATENCYn at its reset value the stamp lies between T(c0) + corrections and T(c0) + corrections + 2 ns, where the corrections are +0.64 ns for lane 8 and the deskew depth times -0.64 ns. Every unit added to RX_LATENCYn moves the stamp one unit earlier. The 2 ns window is set by the crossing from ``rx_clk{n}`` into ``core_clk``, and ``its{n}_valid`` carries the stamp 12 or 13 core cycles after c0. The stamper corrects its own delays at 1.0 ns a cycle, so the window holds for an increment from 1.0 ns up to 1,000 ppm above it. An increment below 1.0 ns can place the stamp below the window by five times the difference (5 ps at 1,000 ppm). Stamps formed before the first ``tod_sync`` carry no defined time.

Partition ``tsu_port``
----------------------

The partition is instantiated four times with no parameter override. Every input is registered at the partition's edge, and every output comes from a register.

==================  =====  ==========  ============================================================
port                dir    clock       function
==================  =====  ==========  ============================================================
core_clk            in     -           the port region's gated core clock
rx_clk              in     -           the port's receive clock
tx_clk              in     -           the transmit clock
scan_clk            in     -           scan shift clock, used for ``rx_clk`` and ``tx_clk`` in ``shift``
core_rst_n          in     core_clk    synchronous core reset, active low
rx_rst_n            in     async       receive reset, active low
tx_rst_n            in     async       transmit reset, active low
test_mode           in     static      scan mode
scan_en             in     static      scan shift enable
scan_in[9:0]        in     scan_clk    scan chain inputs
scan_out[9:0]       out    scan_clk    scan chain outputs, 0 while ``test_mode`` is 0
tod[95:0]           in     core_clk    time copy, ``TOD_COPY_DELAY`` cycles behind the counter
rx_latency[31:0]    in     core_clk    RX_LATENCY of this port (static)
events_enable       in     core_clk    0 stops new receive events
port_clear          in     core_clk    one-cycle pulse: clear the core side and restart both FIFOs
eg_data[127:0]      in     core_clk    egress beat
eg_ctrl[15:0]       in     core_clk    its control flags
eg_write            in     core_clk    write the beat into the TX FIFO
tx_fill_high        out    core_clk    TX FIFO above its set occupancy
tx_fill_low         out    core_clk    TX FIFO below its set occupancy
tx_up               out    core_clk    TX FIFO running (out of reset, handshake complete)
core_idle           out    core_clk    event FIFO, timestamp queue and TX FIFO empty
rx_drop             out    core_clk    one-cycle pulse for each Start not stamped
its_ts[95:0]        out    core_clk    ingress timestamp
its_valid           out    core_clk    one cycle per timestamp
rx_data[127:0]      in     rx_clk      receive tap
rx_ctrl[15:0]       in     rx_clk
rx_valid            in     rx_clk
rx_lane_wr          in     rx_clk
rx_lane_sel[4:0]    in     rx_clk
rx_lane_depth[5:0]  in     rx_clk
rx_am_sync          in     rx_clk
rx_am_lane[4:0]     in     rx_clk
rx_am_slip          in     rx_clk
tx_data[127:0]      out    tx_clk      transmit beat
tx_ctrl[15:0]       out    tx_clk
==================  =====  ==========  ============================================================

Egress processing
-----------------

PTP event frames
~~~~~~~~~~~~~~~~

A frame is a PTP event frame when all of the following hold.

* After the source address there are zero, one or two VLAN tags (TPID 0x8100 or 0x88A8).
* Its EtherType is 0x88F7 (layer 2), or 0x0800 (IPv4) with protocol 17, no fragmentation (MF 0, offset 0) and a header of 20 to 60 bytes, or 0x86DD (IPv6) with next header 17 and no extension header.
* Over IPv4 or IPv6, the UDP destination port is 319.
* The PTP header has versionPTP 2 and messageType 0 to 3 (Sync, Delay_Req, Pdelay_Req, Pdelay_Resp).
* The frame is long enough to hold the whole correctionField and, over UDP, the UDP checksum, before its FCS.

For every PTP event frame the port forms the residence time

    residence = departure - eg{n}_ts

where departure is the time of day in the cycle in which the Start beat is taken, plus the port's EGRESS_LATENCYn, plus 0.64 ns when the Start is in lane 8. When the step epoch of ``eg{n}_ts`` differs from the current epoch, the last applied step is subtracted first. A residence that is negative or at least one second, or that spans an applied set, is rejected: the frame leaves unchanged and ERR_RANGEn counts it.

With EGRESS_LATENCYn at its reset value, the Start character leaves ``tx{n}`` between 3.5 ns before and 1.0 ns after the frame's departure time, and up to 2.5 ns after it for frames whose Start beat is taken in the first 100 core cycles after ``eg{n}_ready`` rises again after a restart of the TX FIFO, with ``tx_clk`` within 100 ppm of 781.25 MHz. It leaves at the ``tx_clk`` edge that launches its beat, plus 0.64 ns in lane 8.

Otherwise the frame leaves with

    correctionField' = correctionField + residence + ASYMMETRYn

(64-bit two's complement, units of 2^-16 ns). Over UDP the checksum is updated by the one's complement rule of RFC 1624 over the four 16-bit words of the correctionField. An IPv4 UDP checksum of 0x0000 is left at 0x0000. Any other result of 0x0000 is sent as 0xFFFF. The FCS is then corrected for the changed bytes, so a frame that arrived with a bad FCS still leaves with a bad FCS, and a good one leaves good.

A patch that is not ready when the frame's first changed byte reaches the output merge is dropped. The frame then leaves unchanged and ERR_LATEn counts it. A frame is changed whole or not at all.

Every other frame leaves unchanged.

Configuration frames
~~~~~~~~~~~~~~~~~~~~

Configuration arrives on port 0's egress stream in untagged frames with EtherType 0x88B5.

===============  ==============================================================
frame offset     field
===============  ==============================================================
0-11             destination and source address (not checked)
12-13            EtherType 0x88B5
14               opcode: 0x01 write, 0x02 read
15               count N of entries, 1 to 5
16               status: 0x00 in a request, set to 0x80 in a reply
17               sequence number, returned unchanged
18+8i to 25+8i   entry i: address[15:0], 16 reserved bits, data[31:0], each big-endian
===============  ==============================================================

A frame is rejected, and counted in CFG_REJECT, when its opcode is neither 0x01 nor 0x02, when N is 0 or above 5, or when its last entry does not end before its FCS. A write frame is also rejected when its FCS is bad. An Error character inside a write frame counts as the byte 0xFE in its FCS check. A rejected frame changes no register. Only the lanes of a frame are judged: its Start, Terminate and whatever lies between them.

A write frame (opcode 0x01, whether rejected or not) is consumed. Every lane from its Start through its Terminate leaves as an Idle character, and lanes of a neighbouring frame in a shared beat leave unchanged. The entries of an accepted write frame are committed in entry order after the FCS has been checked. Entry i of an accepted write frame whose Terminate beat is taken on ``eg0`` in cycle t takes effect in cycle t+5+i. A write to an unmapped or read-only address is ignored.

A read frame (opcode 0x02) that is accepted leaves as a reply: status becomes 0x80, the data field of each entry is replaced by the register's value (0 for an unmapped address), and the FCS is corrected as for a patch. A rejected read frame leaves unchanged. A read sees every write of every earlier frame and none of a later frame.

While port 0 is disabled, ``eg0_ready`` stays paced and configuration write frames are still parsed and committed. Every other frame, read frames included, is dropped whole (nothing leaves on ``tx0``) and counted in DROP0.

Register map
------------

Registers are 32 bits wide. Unused bits read 0. Times are in units of 2^-16 ns unless stated. A shadow register reads back the value last written.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - function
   * - 0x000
     - ID
     - RO
     - 0x54530001
     - block identifier
   * - 0x004
     - PORT_ENABLE
     - RW
     - 0x0000000F
     - bit n enables port n
   * - 0x008
     - STATUS
     - RO
     - -
     - [3:0] port n active (gate open and running, whether or not rx_clk{n} runs), [10:8] armed time writes (incr, step, set), [12] counter running
   * - 0x00C
     - EGRESS_LATENCY
     - RW
     - 0x0024851F
     - unsigned, below 0x80000000. A write sets EGRESS_LATENCYn of all four ports, and a read returns EGRESS_LATENCY0
   * - 0x010+4n
     - RX_LATENCYn
     - RW
     - 0x00080000
     - subtracted from port n's ingress stamps (8 ns)
   * - 0x020+4n
     - ASYMMETRYn
     - RW
     - 0
     - signed, added to the correctionField on port n
   * - 0x030
     - TIME_INCR_SUB
     - shadow
     - 0
     - increment below 2^-16 ns, in units of 2^-48 ns
   * - 0x034
     - TIME_INCR_LO
     - shadow
     - 0x00010000
     - increment bits 31:0 (1.0 ns)
   * - 0x038
     - TIME_INCR_HI
     - shadow
     - 0
     - increment bits 47:32 in [15:0]
   * - 0x03C
     - TIME_STEP_LO
     - shadow
     - 0
     - step bits 31:0
   * - 0x040
     - TIME_STEP_HI
     - shadow
     - 0
     - step bits 47:32 in [15:0], two's complement
   * - 0x044
     - TIME_SET_FRAC
     - shadow
     - 0
     - [15:0] fraction of the set value
   * - 0x048
     - TIME_SET_NS
     - shadow
     - 0
     - ns of the set value, below 10^9
   * - 0x04C
     - TIME_SET_SEC_LO
     - shadow
     - 0
     - seconds bits 31:0
   * - 0x050
     - TIME_SET_SEC_HI
     - shadow
     - 0
     - seconds bits 47:32 in [15:0]
   * - 0x054
     - TIME_CTRL
     - RW
     - 0
     - write: [0] arm increment, [1] arm step, [2] arm set; read: armed bits
   * - 0x080+4n
     - ERR_LATEn
     - RC
     - 0
     - patches that missed their beat
   * - 0x090+4n
     - ERR_RANGEn
     - RC
     - 0
     - residence rejected (negative, one second or more, across a set)
   * - 0x0A0+4n
     - DROPn
     - RC
     - 0
     - frames dropped while port n was disabled, and on ports 1 to 3 the tail of a frame discarded after an enable or a core reset
   * - 0x0B0+4n
     - RX_DROPn
     - RC
     - 0
     - Starts that were not stamped
   * - 0x0C0
     - CFG_REJECT
     - RC
     - 0
     - configuration frames rejected
   * - 0x0C4
     - TIME_REJECT
     - RC
     - 0
     - time writes rejected
   * - 0x0D0+4n
     - EGRESS_LATENCYn
     - RW
     - 0x0024851F
     - unsigned, below 0x80000000, added to port n's departure time (36.52 ns), release 1.2 only (release 1.1 reads 0 here)

Counters (RC) are 16 bits, saturate at 0xFFFF, and are cleared by a write of any value. A write wins over a count in the same cycle.

Time of day
~~~~~~~~~~~

The counter holds 0 from reset until the first ``tod_sync``, and then adds the increment to {ns, fraction} in every cycle. The increment is 48 bits in units of 2^-16 ns plus a 32-bit sub-fraction in units of 2^-48 ns, and it must be below one second. The sub-fraction is summed in a register of its own, and its carry enters the main sum one cycle later.

Writes to TIME_INCR_*, TIME_STEP_* and TIME_SET_* go to shadow registers. A write of TIME_CTRL arms the chosen operations, and the next ``tod_sync`` applies every armed operation in the same cycle and clears the armed bits. The switch must issue ``tod_sync`` only on command, after every instance reports its writes armed in STATUS, so that all sixteen instances change together. While any operation is armed, a write to a shadow register or to TIME_CTRL is rejected and counted in TIME_REJECT. ``tod_sync`` high in cycle s applies what writes that took effect by cycle s have armed. A write that takes effect in cycle s+1 or later waits for the next ``tod_sync``. After a ``tod_sync`` in cycle s that applies an armed operation, a shadow or TIME_CTRL write that takes effect in cycle s+1 or earlier is still rejected, and one that takes effect in cycle s+2 or later is taken.

A step adds the signed step to the time and toggles the step epoch. A step of one second or more in magnitude is rejected when it is armed. Because only the last step and one epoch bit are kept, applied steps or sets must be at least one second apart, which is longer than any accepted residence. A set loads the time and toggles the epoch. When a set and a step are armed together, only the set is applied.

Outcome where requests meet
---------------------------

==================================================================================  ======================================================================================================================================================
case                                                                                outcome
==================================================================================  ======================================================================================================================================================
records of four ports in one cycle                                                  served in round-robin order, each granted within three cycles, all patched
``tod_sync`` in cycle s and a time write that takes effect in cycle s+1             the write waits for the next ``tod_sync``
read of a register written by an earlier frame                                      the read returns the new value
two writes to one address in one frame                                              the later entry wins
writes to 0x00C and to 0x0D0+4n in one frame                                        port n takes the later entry's value, and the other ports take the value written to 0x00C
EGRESS_LATENCYn written with frames of port n in flight                             each frame uses the value in effect when its Start beat was taken (see below)
EGRESS_LATENCYn written while port n is disabled                                    the register takes the value at once, and the first frame that port n sends after the next enable uses it (unless a later write applies to that frame)
RX_LATENCYn or ASYMMETRYn written with Starts or frames of port n in flight         each may use the old or the new value
counter clear and count in one cycle                                                the clear wins, the count is lost
disable while a frame is open                                                       ``eg{n}_ready`` drops after the beat that leaves no frame open
disable of an idle port                                                             ``eg{n}_ready`` is low from cycle t+7+i on ports 1 to 3 (t and i as in Configuration frames)
enable                                                                              the port discards beats up to the next Start, then runs
enable while the port still drains after a disable                                  the port drains, waits for 32 quiet cycles, restarts its FIFOs and then runs
step while event frames are in flight                                               their residence is exact (the step is removed)
set between a frame's ingress stamp and the cycle in which its Start beat is taken  the frame leaves unchanged and is counted in ERR_RANGEn
set after a frame's Start beat was taken                                            the frame is patched
==================================================================================  ======================================================================================================================================================

A frame of port n uses one egress latency, chosen by the cycle in which its Start beat is taken. Let t be the cycle in which the Terminate beat of an accepted write frame is taken on ``eg0``, and let i be the position in that frame of the entry that writes EGRESS_LATENCYn or EGRESS_LATENCY (0 for the first entry). A frame whose Start beat is taken on ``eg{n}`` in cycle t+4+i or later uses the new value, and one whose Start beat is taken in cycle t+3+i or earlier uses the old value, even if it is still in the delay buffer. The rule is exact for every port, port 0 included. The rule also holds for the first frames after an enable, because the port's column is clocked again at least eight cycles before the port takes its first Start.

Resets
------

Each reset clears only its own domain.

``core_rst_n`` clears the whole core side: counter, registers, ports' egress pipelines and the partitions' core sides. While it is low every regional gate is open so that gated flops see it. Every ``eg{n}_ready`` and ``its{n}_valid`` falls within three core cycles after ``core_rst_n`` falls, as the reset reaches the logic behind it, and stays low until the block is out of reset. It is synchronized to ``core_clk`` at the root, and the block is out of reset four cycles after it rises.

``rx_rst_n{n}`` clears port n's receive tap, start detection and lane tracker. The event FIFO between ``rx_clk{n}`` and ``core_clk`` is restarted by a request and acknowledge handshake, so neither side reads a stale or partial pointer. A Start received while the receive side is restarting is not stamped and is counted in RX_DROPn. One received while ``rx_rst_n{n}`` is low, or in the two ``rx_clk{n}`` cycles after it rises, is not seen. After a reset of ten core cycles or more, the first Start that is stamped is the one sampled at the sixth ``rx_clk{n}`` edge after ``rx_rst_n{n}`` rises (two more edges when a synchronizer resolves late). Stamps of frames received before the reset are delivered.

``tx_rst_n`` clears the transmit side of all four ports. Each TX FIFO is restarted by the same handshake, every ``eg{n}_ready`` is low until it completes, and a frame that was cut in mid-stream ends with a beat of sixteen Error characters, and Idle characters follow up to the next Start. While ``tx_rst_n`` is low, and until its TX FIFO runs again, ``tx{n}`` carries Idle characters, after one beat of Error characters if a frame was open. The beat already in the transmit register still leaves at the first ``tx_clk`` edge after ``tx_rst_n`` falls. Hold ``tx_rst_n`` low for at least two ``tx_clk`` periods. Beats are never lost without a trace: on any restart of a TX FIFO (``tx_rst_n``, ``core_rst_n`` or an enable) a frame either leaves whole, ends with an Error character, or, if its Start had not left the TX FIFO, is dropped whole. ``tx_up`` falls within 6 ns of ``tx_rst_n`` falling. If an earlier restart completes in those 6 ns, ``tx_up`` and ``eg{n}_ready`` can rise for a few cycles before they fall. The beats taken then are dropped, and a frame whose Start beat was among them is dropped whole. ``tx_up`` rises within 18 ns of ``tx_rst_n`` rising, or 26 core cycles after it fell if that is later, because the beats taken before its fall need that long to reach the TX FIFO. The rise takes four synchronizer crossings of the restart handshake, each of two or three destination cycles.
