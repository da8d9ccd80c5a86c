Kankan-FRL interface
====================

The top ``kankan_frl`` takes eight receive lanes on its west edge and sends
them on its east edge ``L`` cycles later, and it talks to the audio/OSD
processor over the two sideband streams on its north edge. Each lane runs
through one ``frl_lane`` partition. The formats and rules that the ports
carry are in the design plan (Kankan-FRL design plan). All ports are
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
``rx_laneN_valid`` (N = 0 to 7)     in    2        characters present, bit 1 only with bit 0
``rx_laneN_data``                   in    36       bits 17:0 the first character, 35:18 the second
``tx_laneN_valid``                  out   2        as ``rx_laneN_valid``, ``L`` cycles later
``tx_laneN_data``                   out   36       as ``rx_laneN_data``, bits of an empty slot zero
``sb_in_valid``                     in    1        ``clk_sb``
``sb_in_ready``                     out   1        ``clk_sb``, a register gated by the resets
``sb_in_first``                     in    1        ``clk_sb``, first word of a packet
``sb_in_data``                      in    64       ``clk_sb``
``sb_out_valid``                    out   1        ``clk_sb``, a register gated by the resets
``sb_out_ready``                    in    1        ``clk_sb``
``sb_out_first``                    out   1        ``clk_sb``, first word of a packet
``sb_out_data``                     out   64       ``clk_sb``
``scan_en``                         in    1        scan shift enable and the clock gates' test enable
``scan_in``                         in    8        scan chain inputs
``scan_out``                        out   8        scan chain outputs
``test_mode``                       in    1        bypasses the reset synchronizers
=================================== ===== ======== ==========================================

Lanes 0 to 3 form the main link, in that order of ``cfg_lane_index``, and
lanes 4 to 7 form the zone-2 link.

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
``tx_data``                 out   36    slot 0 in bits 17:0, empty slots zero
``cfg_lane_index``          in    2     index in the link, which selects the scrambler seed
``dec_valid``               out   2     a character in slot i
``dec_kind``                out   4     per slot, bits 2i+1:2i (0 payload, 1 parity,
                                        2 control, 3 unframed data)
``dec_data``                out   32    per slot, bits 16i+15:16i, the corrected payload
                                        (payload, parity), the received body (unframed)
                                        or the control code (0 SR, 1 SSB, 2 GAP)
``dec_tag``                 out   8     per slot, bits 4i+3:4i, the data character's tag,
                                        0 for a control character
``dec_bad``                 out   2     per slot, the character's codeword will not be
                                        corrected (uncorrectable, framing error, late)
``spl_valid``               in    2     a decision in slot i, bit 1 only with bit 0
``spl_tag``                 in    8     per slot, the tag of the character it is for
``spl_mask``                in    4     per slot, bits 2i+1:2i (bit 1 high byte, bit 0 low byte)
``spl_data``                in    32    per slot, the replacement payload
``sts_code_violation``      out   2     one cycle per slot, a code violation entered
``sts_framing_error``       out   1     one cycle, a framing error
``sts_cw_corrected``        out   1     one cycle as read B passes the first character
                                        of a codeword whose errors were corrected
``sts_cw_uncorr``           out   1     one cycle as read B passes the first character
                                        of an uncorrectable codeword
``sts_cw_late``             out   1     one cycle as read A reaches a late codeword
``sts_decision_stale``      out   2     late (owed) decisions dropped this cycle, as a
                                        count of ones (01 one, 11 two)
``sts_decision_missing``    out   2     one cycle per slot, a data character with no
                                        matching decision
``scan_en``                 in    1     scan shift enable and clock gate test enable
``scan_in``                 in    4     scan chain inputs
``scan_out``                out   4     scan chain outputs
=========================== ===== ===== =================================================

Port timing in the testbench
----------------------------

The testbench changes inputs and resets, and samples outputs, at the falling
clock edge. It checks these port rules around a reset:

* ``tx_laneN_valid`` is low from the second cycle of a core reset on.
* ``sb_in_ready`` and ``sb_out_valid`` are low whenever ``rst_core_n`` or
  ``rst_sb_n`` is low, from the moment the reset asserts.
* no port takes a transfer while the logic behind it is in reset, and a
  transfer offered in the first cycle after ``sb_in_ready`` rises is taken.

Registers
---------

You write a register with a CONFIG_WRITE packet on the sideband and read it
with a CONFIG_READ packet. Addresses are 12 bits. A write to a link register
keeps the register's fields and ignores every other bit, and a read returns
the fields in bits 35:0 of READ_DATA with every other bit zero. A read of an
unmapped address returns zero, and a write to one is ignored. ``config_regs`` takes at most one word every other cycle.

Link registers exist once for each link, at base ``0x100`` (main) and
``0x200`` (zone-2). The link loads them at its next frame start.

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

Counters
--------

The top has 69 counters, seven for each lane, six for each link and one for
the sideband. Each is 16 bits wide, saturates at ``0xFFFF`` and is read in
bits 15:0. A CONFIG_WRITE to a counter's address clears it, whatever its data.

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
0x380 + 8k + 0 (link k)      ``link_unlock``, losses of lock and failed alignments
0x380 + 8k + 1               ``osd_late``, OSD words dropped late
0x380 + 8k + 2               ``repl_dropped``, replacements dropped
0x380 + 8k + 3               ``repl_used``, replacements used
0x380 + 8k + 4               ``copy_lost``, packets not copied
0x380 + 8k + 5               frames, frame starts (two in one cycle count one)
0x3F0                        ``sb_bad_words``, sideband words dropped
============================ =================================================

The stale decision counter adds the ones of ``sts_decision_stale``, so it
counts every dropped decision. Under the top's contract it ends equal to the
missing decision counter, because each character that misses its decision
is later matched by the drop of that decision. ``osd_late`` and ``copy_lost`` take at most one
event a link in a cycle.

A count is readable at most 226 cycles after the last character of its event
is on the ``rx_laneN_*`` pins, where a link event's character is the last of
its column. The exceptions are the stale decision counter, which counts 4
cycles after the late decision is on the lane's ``spl_`` pins, ``osd_late``
and stale drops in ``repl_dropped``, which take one word or replacement a
cycle and can trail their event, and ``sb_bad_words``, which counts at most 6
core cycles after the word is taken on ``sb_in``.

Requests that meet
------------------

The table gives the outcome wherever two requests can meet on one address or
resource. Where the order is free, the testbench keeps the two requests apart
or accepts either outcome.

.. list-table::
   :header-rows: 1
   :widths: 18 32 50

   * - Resource
     - Requests
     - Outcome
   * - Splice queue
     - a decision pushed in the cycle in which the queue holds 32
     - The decision is lost, even when read B pops an entry in that cycle,
       because room is counted before the pops.
   * - Splice queue
     - a decision on ``spl_*`` and read B reaching its character
     - A decision on ``spl_*`` in cycle t is used by read B in cycle t+1 or
       later. The four head entries are held in registers and compared with
       the next cycle's tags ahead of time.
   * - Splice queue
     - late decisions at the head and the cycle's characters
     - Up to two owed decisions are dropped first, in every cycle, whether or
       not characters arrive. The characters then take the following entries
       in slot order, and only when no owed decision is left ahead of them.
       The top returns at most two decisions a cycle, so a late decision is
       dropped in the cycle after it reaches ``spl_*`` and never delays a
       decision that is in time.
   * - Splice queue
     - a late decision and a later character with the same tag
     - They never meet. A late decision is dropped by the owed count, not by
       its tag, so it is never applied to another character's slot however
       late it comes. The owed count is held at 63. From the top's pins a
       lane is owed at most 6 decisions (case ``receive_stop``).
   * - Error table
     - a new codeword's allocation and the entry's previous codeword
     - In normal operation they never meet. A codeword id is used again
       eight codewords later, at least 122 cycles after read B has passed the
       previous holder. Only framing errors can start eight codewords within
       the life of one entry, and the outcome for the earlier codeword is
       then free. The later codeword leaves as if the earlier one's results
       had never arrived.
   * - Error table
     - a verdict written and read A looking up the codeword's first
       character in the same cycle
     - The lookup does not see the verdict, so the codeword is late. A late
       codeword stays late when its verdict arrives.
   * - Destination queue
     - a word pushed from the sideband and words popped by a link
     - Both take place. A link sees only the words of whole packets.
   * - Destination queue
     - a packet sent without credit
     - The word that finds the queue full and every later word of its packet
       are dropped. The places of its words that were queued are returned by
       the rollback, and the credits spent on the others are lost until the
       next RESTART.
   * - Destination queue
     - either reset and an open packet
     - The queue rolls back to its last whole packet, and the dropped words
       are returned as credits. A core reset empties the queue.
   * - Copy buffer
     - a header reserving room and the sideband draining a word in the same
       cycle
     - The drained word is free from the next cycle on, so the reservation
       does not count it.
   * - Copy buffer
     - two copy losses of one link in one cycle
     - ``copy_lost`` counts one.
   * - ``sb_out``
     - RESTART, READ_DATA, CREDIT, FRAME and COPY words waiting together
     - They are sent in that order of priority, FRAME of main before zone-2,
       and COPY packets from the two links in turn. A COPY packet that has
       started is sent whole before any other word.
   * - Link settings
     - a configuration write and a frame start
     - Each setting takes the register's value in the cycle in which the
       frame start reaches the stage that uses it, and a write landing in
       that cycle is not seen. The settings load over stages 3 to 6, so a
       write landing while the frame start passes can reach some settings of
       that frame and not others. From the ports the order is free. Write
       the link registers between frames.
   * - Frame counter
     - two frame starts in one cycle
     - One FRAME word is sent and the frame number goes up by 2.
   * - Counter
     - a clear and an event
     - Every counter registers its event before counting it. The clear lands
       one cycle after ``config_regs`` takes the write, and an event that
       reaches the counter in that cycle is counted after the clear. From
       the ports the order is free.
   * - Counter
     - a read right after a clear
     - The read sees zero, because ``config_regs`` takes at most one word
       every other cycle.
   * - OSD queue
     - several late index words
     - At most one word is dropped as late in a cycle, and ``osd_late``
       counts each.
