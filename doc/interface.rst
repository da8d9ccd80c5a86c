Kankan-FRL interface
====================

This document gives every port of the top ``kankan_frl`` and of the lane
partition ``frl_lane``, and every register. The formats and rules that the
ports carry are in the design plan (Kankan-FRL design plan). All ports are
synchronous to ``clk_core`` unless a table says otherwise.

Top ports
---------

=================================== ===== ======== ==========================================
Port                                Dir   Width    Meaning
=================================== ===== ======== ==========================================
``clk_core``                        in    1        core clock, 1.06 GHz
``clk_sb``                          in    1        sideband clock, 400 MHz, asynchronous
``rst_core_n``                      in    1        core reset, active low, asynchronous assertion
``rst_sb_n``                        in    1        sideband reset, active low, asynchronous assertion
``rx_laneN_valid`` (N = 0 to 7)     in    2        characters present; bit 1 only with bit 0
``rx_laneN_data``                   in    36       bits 17:0 the first character, 35:18 the second
``tx_laneN_valid``                  out   2        as ``rx_laneN_valid``, ``L`` cycles later
``tx_laneN_data``                   out   36       as ``rx_laneN_data``; bits of an empty slot are zero
``sb_in_valid``                     in    1        ``clk_sb``
``sb_in_ready``                     out   1        ``clk_sb``
``sb_in_first``                     in    1        ``clk_sb``; first word of a packet
``sb_in_data``                      in    64       ``clk_sb``
``sb_out_valid``                    out   1        ``clk_sb``
``sb_out_ready``                    in    1        ``clk_sb``
``sb_out_first``                    out   1        ``clk_sb``; first word of a packet
``sb_out_data``                     out   64       ``clk_sb``
``scan_en``                         in    1        scan shift enable; also the clock gates' test enable
``scan_in``                         in    8        scan chain inputs
``scan_out``                        out   8        scan chain outputs
``test_mode``                       in    1        bypasses the reset synchronizers
=================================== ===== ======== ==========================================

Lanes 0 to 3 form the main link, in that order of ``cfg_lane_index``; lanes 4
to 7 form the zone-2 link.

Lane partition ports
--------------------

=========================== ===== ===== =================================================
Port                        Dir   Width Meaning
=========================== ===== ===== =================================================
``clk_core``                in    1     core clock
``rst_core_n``              in    1     synchronous reset, active low, from the top's synchronizer
``rx_valid``                in    2     characters present
``rx_data``                 in    36    two characters, slot 0 in bits 17:0
``tx_valid``                out   2     ``LANE_LATENCY`` cycles after ``rx_valid``
``tx_data``                 out   36    slot 0 in bits 17:0; empty slots are zero
``cfg_lane_index``          in    2     index in the link; selects the scrambler seed
``dec_valid``               out   2     a character in slot i
``dec_kind``                out   4     per slot, bits 2i+1:2i: 0 payload, 1 parity,
                                        2 control, 3 unframed data
``dec_data``                out   32    per slot, bits 16i+15:16i: corrected payload
                                        (payload, parity), received body (unframed),
                                        control code 0 SR, 1 SSB, 2 GAP (control)
``dec_tag``                 out   8     per slot, bits 4i+3:4i: the data character's tag
``dec_bad``                 out   2     per slot: the character's codeword will not be
                                        corrected (uncorrectable, framing error, late)
``spl_valid``               in    2     a decision in slot i (bit 1 only with bit 0)
``spl_tag``                 in    8     per slot: the tag of the character it is for
``spl_mask``                in    4     per slot, bits 2i+1:2i: bit 1 high byte, bit 0 low byte
``spl_data``                in    32    per slot: replacement payload
``sts_code_violation``      out   2     one cycle per slot: a code violation entered
``sts_framing_error``       out   1     one cycle: a framing error
``sts_cw_corrected``        out   1     one cycle: a codeword with errors was corrected
``sts_cw_uncorr``           out   1     one cycle: a codeword was uncorrectable
``sts_cw_late``             out   1     one cycle: a codeword was late
``sts_decision_stale``      out   2     one cycle per dropped stale decision
``sts_decision_missing``    out   2     one cycle per data character with no decision
``scan_en``                 in    1     scan shift enable and clock gate test enable
``scan_in``                 in    4     scan chain inputs
``scan_out``                out   4     scan chain outputs
=========================== ===== ===== =================================================

Registers
---------

Registers are written by CONFIG_WRITE and read by CONFIG_READ packets on the
sideband. Addresses are 12 bits and data 48 bits. A read of an unmapped
address returns zero, and a write to one is ignored. Link registers exist
once for each link, at base ``0x100`` (main) and ``0x200`` (zone-2). They
take effect at the link's next frame start.

======== ============== ====== ==============================================
Offset   Name           Bits   Meaning
======== ============== ====== ==============================================
0x00     LINK_CTRL      0      overlay enable
                        1      replacement enable
                        2      copy enable
0x01     WIN_X          13:0   first pixel of the window (``win_x0``)
                        29:16  last pixel (``win_x1``)
0x02     WIN_Y          11:0   first line (``win_y0``)
                        27:16  last line (``win_y1``)
0x03     KEY            3:0    key (transparent) index
0x10+i   PALETTE_i      35:0   colour table entry i, 0 to 15
======== ============== ====== ==============================================

Counters are 16 bits, saturate, and are cleared by a CONFIG_WRITE to their
address. An event in the cycle of the clearing write is counted after the
clear.

============================ =================================================
Address                      Counter
============================ =================================================
0x300 + 8n + 0 (lane n)      code violations
0x300 + 8n + 1               framing errors
0x300 + 8n + 2               codewords corrected
0x300 + 8n + 3               codewords uncorrectable
0x300 + 8n + 4               codewords late
0x300 + 8n + 5               stale decisions
0x300 + 8n + 6               missing decisions
0x380 + 8k + 0 (link k)      ``link_unlock``: losses of lock
0x380 + 8k + 1               ``osd_late``: OSD words dropped late
0x380 + 8k + 2               ``repl_dropped``: replacements dropped
0x380 + 8k + 3               ``repl_used``: replacements used
0x380 + 8k + 4               ``copy_lost``: packets not copied
0x380 + 8k + 5               frames
0x3F0                        ``sb_bad_words``: sideband words dropped
============================ =================================================
