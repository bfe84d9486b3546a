Trakai-TSU unit interfaces
==========================

This document fixes the signals between the units of ``tsu``. Port-level behaviour is in ``doc/interface.rst``. Each unit lives in ``rtl/NAME.sv``, one module per file.

Conventions
-----------

* Every core-side unit resets synchronously on ``rst_n`` (active low), driven from the root reset synchronizer through registers. Flops without a reset need none for function (datapath registers qualified by a valid bit).
* Cycle numbers in the egress path count core cycles from cycle 0, the cycle in which the Start beat is taken at the ``eg{n}`` pins (valid and ready both high).
* ``T(c)`` is the counter value in cycle ``c`` as ``tsu_tod`` holds it. The exported time ``tod[95:0]`` equals ``T(c)`` with bit 0 replaced by the step epoch.
* Times are added or subtracted with the 10^9 ns wrap. Bit 0 of every time is taken as 0 in arithmetic.

Hierarchy
---------

The four port columns are one generate loop, ``g_column[n]`` for n = 0 to 3, and instance paths below are written with ``n``.

.. list-table::
   :header-rows: 1

   * - instance
     - module
     - clock
   * - u_clocks
     - tsu_clocks
     - ``core_clk`` and ``scan_clk`` in, root out
   * - u_tod
     - tsu_tod
     - ungated
   * - u_cfg
     - tsu_cfg
     - ungated
   * - u_correct
     - tsu_correct
     - gate 4
   * - g_column[n].u_egress
     - tsu_egress
     - gate n, ungated (pacer, qualifier, port 0 input)
   * - g_column[n].u_egress.u_extract
     - tsu_extract
     - gate n
   * - g_column[n].u_egress.u_fcs
     - tsu_fcs
     - gate n
   * - g_column[n].u_egress.u_ram
     - tsu_delay_ram
     - gate n (two ``fakeregfile_128x64``)
   * - g_column[n].u_port
     - tsu_port
     - gate n, ``rx_clkn``, ``tx_clk``
   * - u_rx_tap (in tsu_port)
     - tsu_rx_tap
     - ``rx_clk``
   * - u_sof
     - tsu_sof
     - ``rx_clk``
   * - u_lanes
     - tsu_lanes
     - ``rx_clk``
   * - u_event_fifo
     - tsu_event_fifo
     - ``rx_clk`` to ``core_clk``
   * - u_stamp
     - tsu_stamp
     - ``core_clk``
   * - u_its_queue
     - tsu_its_queue
     - ``core_clk``
   * - u_tx_fifo
     - tsu_tx_fifo
     - ``core_clk`` to ``tx_clk``

Wrappers
--------

.. list-table::
   :header-rows: 1

   * - module
     - ports
     - contents
   * - tsu_sync
     - ``clk, d, q`` (parameter ``WIDTH``)
     - two flops per bit, no reset
   * - tsu_reset_sync
     - ``clk, rst_n_in, test_mode, rst_n_out``
     - two flops with asynchronous assertion, output ORed with ``test_mode``
   * - tsu_clock_gate
     - ``clk, enable, test_enable, gated_clk``
     - ``ICGx2_ASAP7_75t_L``, ``SE`` = ``test_enable``
   * - tsu_clock_mux
     - ``clk_func, clk_test, select, clk_out``
     - ``AO22x2_ASAP7_75t_L`` with an inverted select, ``select`` = ``test_mode``
   * - tsu_delay_ram
     - ``clk, wr_en, wr_addr[6:0], wr_data[127:0], rd_en, rd_addr[6:0], rd_data[127:0]``
     - two ``fakeregfile_128x64`` side by side, write mask tied high, read data one cycle after ``rd_en``


The project's simulation model of ``fakeregfile_128x64`` is ``rtl/models/fakeregfile_128x64.sv``. Its pins are those of the platform's LEF and Liberty: ``rclk, wclk, ren_in, raddr_in[6:0], rdata_out[63:0], wen_in, waddr_in[6:0], wdata_in[63:0], wmask_in[63:0]``. A write stores ``wdata_in`` in the bits where ``wmask_in`` is 1. A read registers the addressed word at the ``rclk`` edge at which ``ren_in`` is high. ``rdata_out`` holds its value otherwise.

Time counter ``tsu_tod``
------------------------

.. list-table::
   :header-rows: 1

   * - signal
     - dir
     - function
   * - clk, rst_n
     - in
     -
   * - tod_sync
     - in
     - ``tod_sync`` pin, registered here once
   * - wr_valid
     - in
     - committed write of a time register
   * - wr_addr[3:0]
     - in
     - 0 INCR_SUB, 1 INCR_LO, 2 INCR_HI, 3 STEP_LO, 4 STEP_HI, 5 SET_FRAC, 6 SET_NS, 7 SET_SEC_LO, 8 SET_SEC_HI, 9 TIME_CTRL
   * - wr_data[31:0]
     - in
     -
   * - reject
     - out
     - one-cycle pulse: a write refused (armed, or step of one second or more)
   * - armed[2:0]
     - out
     - armed increment, step, set
   * - running
     - out
     - counter started
   * - tod[95:0]
     - out
     - ``T(c)`` with the epoch in bit 0, from a register
   * - last_step[47:0]
     - out
     - the last applied step (two's complement, 2^-16 ns)
   * - last_was_set
     - out
     - the last epoch change was a set


If ``tod_sync`` is high in cycle s, the armed operations are applied in the step from ``T(s+1)`` to ``T(s+2)``. A set gives ``T(s+2)`` = the set value. A step gives ``T(s+2) = T(s+1) + I + carry + step``, with the increment ``I`` in force before the apply. A new increment is used from ``T(s+3)`` on. Before the first ``tod_sync`` the counter holds 0 and the sub-fraction accumulator holds 0. The first ``tod_sync``, in cycle s, starts the counter in the step from ``T(s+1)`` to ``T(s+2)``, so ``T(s+2) = I`` when nothing is armed. In every later cycle ``T(c+1) = T(c) + I + cr(c)``, where the accumulator ``acc(c+1) = acc(c) + SUB mod 2^32`` and ``cr(c+1)`` is its carry out, in units of 2^-16 ns. A new sub-fraction is first added into ``acc(s+3)``, so its carries enter from ``T(s+4)``. A set or a step leaves the accumulator as it is, and under a set the carry due in ``T(s+2)`` is dropped.

Configuration ``tsu_cfg``
-------------------------

``tsu_cfg`` sees port 0's input register (ungated) and owns the register map.

.. list-table::
   :header-rows: 1

   * - signal
     - dir
     - function
   * - clk, rst_n
     - in
     -
   * - in_valid
     - in
     - a beat was taken on ``eg0`` in this cycle (cycle b+1 for beat b)
   * - in_data[127:0], in_ctrl
     - in
     - that beat
   * - port_enable[3:0]
     - out
     - PORT_ENABLE
   * - port0_enabled
     - in
     - ``egress_enabled[0]``, delayed inside to the cycle in which port 0 admits a frame
   * - port_active[3:0]
     - in
     - for STATUS
   * - egress_latency[31:0]
     - out
     -
   * - rx_latency[3:0][31:0]
     - out
     - packed as ``rx_latency[32*n+31:32*n]``
   * - asymmetry[3:0][31:0]
     - out
     - packed likewise
   * - time_wr_valid, time_wr_addr[3:0], time_wr_data[31:0]
     - out
     - to ``tsu_tod``
   * - time_reject, time_armed[2:0], time_running
     - in
     -
   * - count_late[3:0], count_range[3:0], count_drop[3:0], count_rx_drop[3:0]
     - in
     - one-cycle count pulses
   * - verdict_valid
     - out
     - one pulse per frame on port 0, in frame order, within 12 cycles of its Start beat
   * - verdict_kind[1:0]
     - out
     - 0 pass, 1 consume (write frame), 2 reply (accepted read), 3 drop (port 0 disabled)
   * - reply_data[159:0]
     - out
     - entry i's reply data in bits ``32*i+31:32*i``
   * - reply_count[2:0]
     - out
     - number of entries


Kind 3 is given exactly when port 0 was disabled as the frame was admitted, and ``tsu_cfg`` counts DROP0 itself (port 0's ``count_drop`` stays 0). A frame whose kind is ``reply`` gets status 0x80 and its entries' data fields replaced. The port 0 egress unit applies this at its merge stage exactly as a patch, at wire offsets it derives from the Start lane.

Egress port ``tsu_egress``
--------------------------

.. list-table::
   :header-rows: 1

   * - signal
     - dir
     - function
   * - clk_free
     - in
     - ungated core clock (pacer, qualifier, enable state)
   * - clk_port
     - in
     - the port's gated clock
   * - clk_input
     - in
     - clock of the input register: ``clk_free`` on port 0, ``clk_port`` elsewhere
   * - rst_n
     - in
     -
   * - eg_data, eg_ctrl, eg_ts, eg_valid
     - in
     - the ``eg{n}`` pins
   * - eg_ready
     - out
     - to the pin, from a register
   * - tod[95:0]
     - in
     - time copy, ``T(c-2)`` in cycle c
   * - egress_latency[31:0]
     - in
     -
   * - asymmetry: not here, added by ``tsu_correct``
     -
     -
   * - last_step[47:0], last_was_set
     - in
     -
   * - enabled
     - in
     - port enable after sequencing (ungated)
   * - frame_open
     - out
     - a frame is open at the input (ungated)
   * - pipe_empty
     - out
     - no beat in the 24-cycle pipeline
   * - rec_due
     - out
     - a record will be valid in the next cycle
   * - rec_valid
     - out
     - record to ``tsu_correct``, from a register
   * - rec_slot[2:0], rec_residence[45:0], rec_cf[63:0], rec_ck[15:0], rec_ck_mode[1:0]
     - out
     -
   * - patch_valid
     - in
     - patch for this port, registered here
   * - patch_slot[2:0], patch_cf[63:0], patch_ck[15:0]
     - in
     -
   * - verdict_valid, verdict_kind, reply_data, reply_count
     - in
     - port 0 only, tied 0 elsewhere
   * - in_valid, in_data, in_ctrl
     - out
     - input register, to ``tsu_cfg`` (port 0)
   * - out_write
     - out
     - beat to the partition (``eg_write``), cycle 23 for a beat taken in cycle 0
   * - out_data[127:0], out_ctrl[15:0]
     - out
     -
   * - tx_fill_high, tx_fill_low, tx_up
     - in
     - from the partition (registered here)
   * - count_late, count_range, count_drop
     - out
     - one-cycle pulses


``tsu_egress`` has one parameter, ``PORT`` (0 to 3), which the top sets. ``rec_ck_mode`` is 0 for no checksum (layer 2), 1 to update it, 2 for an IPv4 zero checksum that stays zero.

Start and Terminate are decoded twice. The frame tracking (``eg_ready``, the open frame, the discard after an enable) decodes them at the pins, because ready must fall in the cycle after the beat that closes the last open frame of a disabled port. The input register takes the beat as it arrives, and the side line's Start and Terminate flags are decoded from that register a cycle later. This keeps the pins' 500 ps budget for the tracking alone.

The schedule for the worst header (two VLAN tags, IPv6, Start in lane 0) is: beat b is written to the delay buffer in cycle b+1, the extractor's verdict by cycle 8, the record at ``tsu_correct``'s input in cycle 9, granted by cycle 12, the patch back in cycle 18, registered at the merge in cycle 19, and beat b at the merge in cycle b+20. The first changed byte (the UDP checksum) is in beat 4. The output leaves the unit in cycle 23 and enters the partition's input register in cycle 24.

Header extractor ``tsu_extract``
--------------------------------

.. list-table::
   :header-rows: 1

   * - signal
     - dir
     - function
   * - clk, rst_n
     - in
     -
   * - in_valid
     - in
     - a beat was written into the pipeline (cycle b+1)
   * - in_data[127:0], in_ctrl
     - in
     -
   * - hdr_valid
     - out
     - one pulse per frame with a Start, in frame order, by cycle 8 for the worst header (IPv4 options later by their own beats)
   * - hdr_event
     - out
     - PTP event frame (see the interface's rules)
   * - hdr_cf_offset[7:0]
     - out
     - wire offset of the correctionField's first byte
   * - hdr_ck_offset[7:0]
     - out
     - wire offset of the UDP checksum's first byte
   * - hdr_ck_mode[1:0]
     - out
     -
   * - hdr_cf[63:0], hdr_ck[15:0]
     - out
     - the old values


FCS update ``tsu_fcs``
----------------------

.. list-table::
   :header-rows: 1

   * - signal
     - dir
     - function
   * - clk, rst_n
     - in
     -
   * - in_valid
     - in
     - beat leaving the merge
   * - in_data[127:0], in_ctrl
     - in
     - the merged beat
   * - in_diff[127:0]
     - in
     - old XOR new data of that beat (0 where unchanged)
   * - out_valid, out_data, out_ctrl
     - out
     - the beat with its FCS corrected, exactly 3 cycles later, from registers


``tsu_fcs`` carries the CRC-32 of the difference from the first changed beat of a frame, advances it over every later beat, and XORs it into the FCS, which it finds as the four bytes before the Terminate character. A frame with no difference passes unchanged.

Correction pipeline ``tsu_correct``
-----------------------------------

.. list-table::
   :header-rows: 1

   * - signal
     - dir
     - function
   * - clk, rst_n
     - in
     - gate 4
   * - rec_valid[3:0]
     - in
     - one per port
   * - rec_slot, rec_residence, rec_cf, rec_ck, rec_ck_mode
     - in
     - packed per port
   * - asymmetry[127:0]
     - in
     - ASYMMETRYn (static)
   * - busy
     - out
     - a record is presented at ``rec_valid`` or held anywhere in the pipeline
   * - patch_valid[3:0]
     - out
     - one per port, from a register
   * - patch_slot[2:0], patch_cf[63:0], patch_ck[15:0]
     - out
     - shared by the ports


A record is granted no later than three cycles after the cycle in which it arrives in the input register (round robin) and its patch leaves 6 cycles after the grant. ``patch_cf`` = ``rec_cf + rec_residence + asymmetry``. ``patch_ck`` follows RFC 1624 over the four correctionField words, with 0x0000 sent as 0xFFFF when the mode is 1, and is the old value in mode 2.

Clocks ``tsu_clocks``
---------------------

.. list-table::
   :header-rows: 1

   * - signal
     - dir
     - function
   * - core_clk, scan_clk
     - in
     -
   * - test_mode
     - in
     -
   * - core_rst_n
     - in
     - pin
   * - clk_root
     - out
     - after the scan clock mux (ungated branch)
   * - clk_gated[4:0]
     - out
     - gates 0-3 (port regions), 4 (``tsu_correct``)
   * - rst_n
     - out
     - synchronized core reset, registered
   * - port_enable[3:0]
     - in
     - from ``tsu_cfg``
   * - frame_open[3:0], pipe_empty[3:0], core_idle[3:0]
     - in
     -
   * - rec_due[3:0], correct_busy
     - in
     -
   * - port_active[3:0]
     - out
     - ungated, qualifies ``its{n}_valid`` and drives STATUS
   * - egress_enabled[3:0]
     - out
     - to ``tsu_egress`` (ready pacer)
   * - events_enable[3:0]
     - out
     - to the partitions
   * - port_clear[3:0]
     - out
     - one-cycle pulse on enable


Each gate's enable comes from a register clocked by ``clk_root`` and placed beside the gate. Its output drives the gate's enable pin and nothing else. All five enables are 1 while ``rst_n`` is low. Gate 4's enable register takes ``|rec_due | correct_busy``.

Crossing FIFO restart ``tsu_restart``
-------------------------------------

Each side of both crossing FIFOs holds one ``tsu_restart``. The side in reset, or cleared by ``port_clear``, freezes its pointer and, once the peer's acknowledge is low, raises ``req``. The peer stops using the pointer, zeroes its own pointer and raises ``ack``, even while it is in reset itself. The requester then zeroes its pointer and drops ``req`` when its reset has ended, and the peer drops ``ack``. Each side runs again after two quiet cycles and reads the peer's pointer only while running (``live``). The flags pass through ``tsu_sync``.

After a restart that the core side requested (``port_clear`` or ``core_rst_n``), the event FIFO's write side takes no word for two ``rx_clk`` cycles after it drops ``ack`` (``HOLD`` = 2). The read side uses the pointers only two quiet cycles after it sees ``ack`` fall, so a word taken at once would wait there and its stamp, sampled a fixed time after the read, would come late. A Start in those two cycles finds the FIFO not ready and is counted in RX_DROPn. A restart after ``rx_rst_n`` is not held, and a request of the core side that arrives during a receive reset is acknowledged and released within it, so it adds no hold either.

``tsu_sof`` sends drops as a count of up to three in each event word, beside the stamp request, and keeps the rest in a 4-bit backlog. The partition adds each word's count to a 5-bit core-side count and pulses ``rx_drop`` once a cycle while it is above zero, so every drop reaches RX_DROPn even when every beat carries one. ``core_idle`` stays low while drops are owed.

The TX FIFO is ``TX_FIFO_DEPTH`` = 12 entries deep and held at six. ``tx_fill_high`` means that the core side's view of the level is above eight, ``tx_fill_low`` that it is below six, and the transmit side starts reading when its view reaches four. The core side sees each read about two entries late, so it refuses a beat only at a view of ``TX_FIFO_DEPTH`` + 2, which the pacer never lets the level reach. The table gives the levels at the other accepted depths (SET is half the depth, but at least four, because the transmit side sees each write about two entries late and stops at an empty view).

.. list-table::
   :header-rows: 1

   * - ``TX_FIFO_DEPTH``
     - held at (SET)
     - ``tx_fill_high`` above
     - ``tx_fill_low`` below
     - start level
   * - 6, 7
     - 4
     - 6
     - 4
     - 1
   * - 8
     - 4
     - 6
     - 4
     - 1
   * - 9
     - 4
     - 6
     - 4
     - 2
   * - 10, 11
     - 5
     - 7
     - 5
     - 3
   * - 12
     - 6
     - 8
     - 6
     - 4

After a restart ``tx_up`` rises only when the handshake is complete and at least ``DRAIN`` = 26 cycles after it fell. ``eg{n}_ready`` is low from the second cycle after the fall, and a beat is written 24 cycles after it is taken, so by then every beat taken before ``tx_up`` fell has arrived, whether or not it came in an unbroken run, and ``write_take``, which requires ``tx_up``, has dropped it. The count starts at every fall of ``tx_up``, even one that follows an earlier restart by a few cycles. A frame whose Start beat was among them is dropped whole, because the transmit side discards the rest of it up to the next Start.

