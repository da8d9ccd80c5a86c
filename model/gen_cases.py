# Kankan-FRL test case generator

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import frl_model as m
from case_builder import (Delivery, Run, SourcePacket, audio, dsc, edge_distance, gap, metadata, phase_cycle,
                          random_words, reserved, sideband_phase, video)

MAIN = 0
ZONE = 1


def palette(rng, count=6):
    return {i: rng.getrandbits(36) for i in range(count)}


def fill_blocks(source, packets, codewords=4, first=m.SSB, gaps=None):
    # Pack packets into super blocks of at most so many codewords
    blocks = []
    current = []
    used = 0
    for packet in packets:
        size = 1 + packet.length
        if used + size > 94 * codewords:
            blocks.append((current, used))
            current = []
            used = 0
        current.append(packet)
        used += size
    if current:
        blocks.append((current, used))
    codes = []
    for number, (block, used) in enumerate(blocks):
        code = first if number == 0 else m.SSB
        codes.append(source.block(code, -(-used // 94), block, gaps=gaps))
    return codes


def osd_indices(rng, count, key=None, key_share=0.0, colours=6):
    values = []
    for _ in range(count):
        if key is not None and rng.random() < key_share:
            values.append(key)
        else:
            choice = rng.randrange(colours)
            while choice == key:
                choice = rng.randrange(colours)
            values.append(choice)
    return values


def run_windows():
    run = Run("windows", 101, """
Both overlay windows active on out-of-phase lines with replacements interleaved.
Main shows a 32-unit window at pixels 16 to 47, zone-2 at pixels 200 to 231 of
260-pixel RGB 8-bit lines, so their OSD words are needed at different times.
Every line of both windows has an OSD run, every audio packet a replacement.
One zone-2 replacement has three words for a four-column packet, so it is
dropped and counted and its packet passes unchanged. Main numbers its audio
packets from 65531 up through 65535 and on from 0, and zone-2 from 1019 up
past 1023, so the high bits of the packet numbers matter and the numbers wrap.
""")
    rng = run.rng
    main = run.link([0, 1, 3, 2], Delivery(rng))
    zone = run.link([1, 0, 2, 3], Delivery(rng))
    lines = {MAIN: [], ZONE: []}
    audios = {MAIN: [], ZONE: []}
    for source in (main, zone):
        link = source.link
        source.idle(5)
        source.block(m.SR, 3, [gap(rng, 240), video(rng, 0, 0, 8, frame_start=True)])
        packets = []
        for line in range(1, 11):
            if link == ZONE and line == 1:
                packets.append(gap(rng, 40))
            packet = video(rng, line, 0, 260)
            lines[link].append(packet)
            base = 65530 if link == MAIN else 1018
            sound = audio(rng, (base + line) % 65536)
            audios[link].append(sound)
            packets += [packet, sound, gap(rng, 28)]
        fill_blocks(source, packets)
        source.tail(3)
    run.place()

    # Configure both links
    tables = {}
    windows = {MAIN: (16, 47, 1, 10), ZONE: (200, 231, 1, 10)}
    for link in (MAIN, ZONE):
        tables[link] = palette(rng)
        run.configure(20, link, 0x7, windows[link], key=5, palette=tables[link])

    # Feed OSD runs and replacements by need
    for link in (MAIN, ZONE):
        x0 = windows[link][0]
        for packet in lines[link]:
            need = run.unit_time(packet, x0)
            run.osd(max(100, need - 900), link, 1, packet.line, x0,
                    osd_indices(rng, 32, key=5, key_share=0.1), need=need)
        for number, sound in enumerate(audios[link]):
            need = run.packet_time(sound)
            length = 3 if link == ZONE and number == 4 else 4
            run.replace(max(100, need - 900), link, sound.number,
                        [rng.getrandbits(64) for _ in range(length)], need=need)

    # Read counters at the end
    end = run.stream_end + m.PARSE_DELAY + 60
    for link in (MAIN, ZONE):
        for name in ("osd_late", "repl_used", "repl_dropped", "frames"):
            run.read(end, m.link_counter(link, name))
    return run


def setup_block(source, rng, codewords=3, padding=240, frame_start=True):
    # Open with an SR, time for configuration, then a frame start outside the window
    packets = [gap(rng, padding)]
    if frame_start:
        packets.append(video(rng, 0, 0, 8, frame_start=True))
    return source.block(m.SR, codewords, packets)


def read_all(run, earliest, lanes=range(8), lane_names=("violation", "framing", "corrected",
                                                         "uncorrectable", "late"),
             links=(MAIN, ZONE), link_names=("unlock", "osd_late", "repl_dropped", "repl_used",
                                             "frames")):
    for lane in lanes:
        for name in lane_names:
            run.read(earliest, m.lane_counter(lane, name))
    for link in links:
        for name in link_names:
            run.read(earliest, m.link_counter(link, name))


def run_errors():
    run = Run("errors", 202, """
Errors at the worst 12 Gbps span. Main codeword 2 of the second super block is
spread so that a lane's 99 characters take up to 159 cycles. In it lanes 0, 2
and 3 carry five symbol errors (one lane through a code violation) and lane 1
carries six, so lane 1's codeword leaves exactly as received and the link
holds its decisions until the next SSB. Other codewords carry one to five
errors and code violations, an audio packet is replaced inside a codeword with
five errors (correction, splice and new parity together), and a zone-2
codeword is spread over 200 cycles on all four lanes, so it is late and
passes as received. Main codeword 11 is spread the same way with errors on
lanes 0 and 3. It is the second codeword in error table entry 3, so its later
characters must still find the entry marked late. Unframed code violations
come before the first SR.
""")
    rng = run.rng
    main_delivery = Delivery(rng)
    zone_delivery = Delivery(rng)
    main = run.link([0, 2, 1, 3], main_delivery)
    zone = run.link([1, 0, 3, 2], zone_delivery)
    for source in (main, zone):
        source.idle(12)
        setup_block(source, rng)

    # Damage main codewords and spread the worst one
    sound = audio(rng, 7)
    packets = [gap(rng, 120), sound, gap(rng, 30), audio(rng, 8), gap(rng, 180),
               audio(rng, 9), gap(rng, 20)]
    block = main.block(m.SSB, 4, packets)
    main.errors(0, block[0], 5)
    main.errors(1, block[0], 5, violations=1)
    main.errors(2, block[0], 1)
    main.errors(3, block[1], 3, violations=2)
    main.errors(0, block[1], 5)
    worst = block[2]
    main.errors(0, worst, 5)
    main.uncorrectable(1, worst)
    main.errors(2, worst, 5, violations=1)
    main.errors(3, worst, 5)
    block = main.block(m.SSB, 3, [gap(rng, 40), audio(rng, 10), gap(rng, 100)])
    main.uncorrectable(3, block[0], violations=1)
    main.errors(0, block[1], 4)
    main.errors(2, block[2], 2, violations=1)

    # Spread main codeword 11, the second in table entry 3, so it is late
    block = main.block(m.SSB, 2, [gap(rng, 150)])
    main_late = block[1]
    main.errors(0, main_late, 4, violations=1)
    main.errors(3, main_late, 2)
    main.tail(2)

    # Spread a zone-2 codeword so it is late
    block = zone.block(m.SSB, 4, [gap(rng, 300)])
    late = block[1]
    zone.errors(0, late, 3)
    zone.errors(2, late, 2, violations=1)
    zone.errors(1, block[0], 2)
    zone.errors(3, block[2], 5)
    zone.block(m.SSB, 3, [gap(rng, 200)])
    zone.tail(2)

    first, last = main.codeword_slots(worst)
    main_delivery.spread(first, last, (last - first) * 159 // 98)
    first, last = main.codeword_slots(main_late)
    main_delivery.spread(first, last, (last - first) * 200 // 98)
    first, last = zone.codeword_slots(late)
    zone_delivery.spread(first, last, (last - first) * 200 // 98)
    run.place()

    # Replace audio packet 7 and read every counter
    run.configure(20, MAIN, 0x2)
    run.replace(40, MAIN, 7, [rng.getrandbits(64) for _ in range(4)], need=1)
    read_all(run, run.stream_end + m.PARSE_DELAY + 60)
    spans = []
    for source, codeword in ((main, worst), (main, main_late), (zone, late)):
        for lane in range(4):
            cycles = [c["cycle"] for c in source.lanes[lane] if c["codeword"] == codeword]
            spans.append(max(cycles) - min(cycles))
    run.figures.append("worst-span codeword spans (main lanes 0-3): %s" % spans[:4])
    run.figures.append("late codeword spans (main lanes 0-3): %s" % spans[4:8])
    run.figures.append("late codeword spans (zone-2 lanes 0-3): %s" % spans[8:])
    return run


def run_copy():
    run = Run("copy", 303, """
Copy to the processor. At the bound, two back-to-back audio packets of four
columns arrive on both links at once (ten words each) with sb_out_ready high,
and none may be lost. Metadata packets and a replaced audio packet are copied
too. A metadata packet with no payload reaches each copy buffer at word 12
while the buffer is empty, so the drain reads it in the cycle after it is
written. Beyond the bound, sb_out_ready is held low while both links send six
audio packets in pairs, so the copy buffers fill. Packets that may be lost
are optional and the copy_lost counter of each link must count the missing
ones.
""")
    rng = run.rng
    main = run.link([0, 1, 2, 3], Delivery(rng))
    zone = run.link([2, 0, 1, 1], Delivery(rng))
    bursts = {}
    for source in (main, zone):
        link = source.link
        base = 100 * (link + 1)
        setup_block(source, rng)
        packets = [gap(rng, 60), audio(rng, base), audio(rng, base + 1), gap(rng, 30),
                   metadata(rng, base + 5, 1), gap(rng, 40), metadata(rng, base + 6, 0),
                   gap(rng, 50), metadata(rng, base + 2, 3), gap(rng, 40),
                   audio(rng, base + 3, 2), gap(rng, 60), metadata(rng, base + 4, 1)]
        source.block(m.SSB, 4, packets)
        burst = []
        packets = [gap(rng, 20)]
        for pair in range(3):
            first = audio(rng, base + 10 + 2 * pair)
            second = audio(rng, base + 11 + 2 * pair)
            burst += [first, second]
            packets += [first, second, gap(rng, 20)]
        bursts[link] = burst
        source.block(m.SSB, 3, packets)
        source.block(m.SSB, 2, [gap(rng, 100)])
        source.tail(2)
    run.place()

    # Enable copy on both links and replace one packet
    for link in (MAIN, ZONE):
        run.configure(20, link, 0x6)
    run.replace(60, MAIN, 103, [rng.getrandbits(64) for _ in range(2)], need=1)

    # Hold sb_out_ready low over the bursts
    start = min(run.packet_time(p) for p in bursts[MAIN] + bursts[ZONE]) - 120
    end = max(run.packet_time(p) for p in bursts[MAIN] + bursts[ZONE]) + 200
    run.hold(start, end - start)
    check = end + 400
    run.read(check, m.link_counter(MAIN, "copy_lost"), check=MAIN)
    run.read(check, m.link_counter(ZONE, "copy_lost"), check=ZONE)
    run.read(check, m.link_counter(MAIN, "repl_used"))
    run.figures.append("sb_out_ready held low in cycles %d to %d" % (start, end - 1))
    return run


def run_formats():
    run = Run("formats", 404, """
Overlay in every pixel format. Both links carry lines in RGB 4:4:4, YCbCr
4:4:4, 4:2:2 and 4:2:0 at 8, 10 and 12 bits, with the sampling changing from
line to line and 4:2:0 on both even and odd lines at every depth. The window
spans pixels 8 to 71, so it holds 64 units of a 4:4:4 line and 32 of the
others, units end inside symbols at 10 and 12 bits, and the key index leaves
some units as they were.
""")
    rng = run.rng
    main = run.link([0, 2, 1, 3], Delivery(rng))
    zone = run.link([3, 1, 0, 2], Delivery(rng))
    formats = {MAIN: [(0, 0), (2, 1), (1, 2), (3, 0), (0, 1), (3, 2), (3, 2)],
               ZONE: [(2, 0), (1, 0), (3, 1), (0, 2), (2, 2), (1, 1), (3, 0), (3, 1)]}
    lines = {MAIN: [], ZONE: []}
    for source in (main, zone):
        link = source.link
        setup_block(source, rng)
        packets = []
        for number, (sampling, depth) in enumerate(formats[link]):
            packet = video(rng, number + 1, 0, 80, sampling, depth)
            lines[link].append(packet)
            packets += [packet, gap(rng, 70)]
        fill_blocks(source, packets, codewords=3)
        source.tail(2)
    run.place()
    x0, x1 = 8, 71
    for link in (MAIN, ZONE):
        run.configure(20, link, 0x1, (x0, x1, 1, 9), key=3, palette=palette(rng, 8))
        for packet in lines[link]:
            step = 1 if packet.sampling < 2 else 2
            units = (x1 - x0) // step + 1
            need = run.unit_time(packet, x0 // step)
            run.osd(max(100, need - 900), link, 1, packet.line, x0,
                    osd_indices(rng, units, key=3, key_share=0.15, colours=8), need=need)
    read_all(run, run.stream_end + m.PARSE_DELAY + 60, lanes=(), link_names=("osd_late", "frames"))
    return run


def run_skew():
    run = Run("skew", 505, """
Lane skew. Both links run with four characters of skew, one character a cycle
at most, and lock and splice. Main lane 3 then gets one extra GAP between two
codewords: the column with a control character on one lane only unlocks the
link, and at the next two SSB columns the skew is five characters, so the link
stays unlocked, nothing is spliced and each attempt is counted. Extra GAPs on
lanes 0 to 2 bring the skew back to four and the link locks and splices again.
""")
    rng = run.rng
    main = run.link([0, 2, 1, 4], Delivery(rng, single=True))
    zone = run.link([4, 1, 0, 3], Delivery(rng, single=True))
    lines = {MAIN: [], ZONE: []}
    sounds = {MAIN: [], ZONE: []}
    for source in (main, zone):
        link = source.link
        setup_block(source, rng)

        def line_packets(line):
            packet = video(rng, line, 0, 60)
            sound = audio(rng, 200 + line)
            lines[link].append(packet)
            sounds[link].append(sound)
            return [packet, sound, gap(rng, 30)]

        source.block(m.SSB, 3, line_packets(1) + line_packets(2))
        block = source.block(m.SSB, 3, line_packets(3) + [gap(rng, 40)] + line_packets(4))
        if link == MAIN:
            source.insert_gap(3, block[0])
        source.block(m.SSB, 2, line_packets(5))
        block = source.block(m.SSB, 2, line_packets(6))
        if link == MAIN:
            for lane in range(3):
                source.insert_gap(lane, block[0])
        source.block(m.SSB, 3, line_packets(7) + line_packets(8))
        source.tail(2)
    run.place()
    for link in (MAIN, ZONE):
        run.configure(20, link, 0x3, (4, 19, 1, 8), key=9, palette=palette(rng))
        for packet in lines[link]:
            if link == MAIN and packet.line in (3, 4, 5, 6):
                continue
            need = run.unit_time(packet, 4)
            run.osd(max(100, need - 900), link, 1, packet.line, 4, osd_indices(rng, 16),
                    need=need)
        for sound in sounds[link]:
            if link == MAIN and sound.number in (205, 206):
                continue
            need = run.packet_time(sound)
            run.replace(max(100, need - 900), link, sound.number,
                        [rng.getrandbits(64) for _ in range(4)], need=need)
    read_all(run, run.stream_end + m.PARSE_DELAY + 60, lane_names=("stale", "missing"))
    return run


def run_reset_core():
    run = Run("reset_core", 606, """
Core reset alone in mid-traffic. Both links run with overlay, and main with
replacement. rst_core_n is low for 16 cycles while characters keep arriving:
characters in those cycles are dropped, characters in flight never leave, and
tx stays empty until the first characters after the reset leave L cycles
later. Characters arrive in the cycle in which rst_core_n rises, which the
reset synchronizer drops, and in the second cycle after the rise, the first
that the core takes (passed unframed until the next SR). A configuration write
is offered in the cycle in which rst_core_n rises. The sideband restarts, the
links relock at the next SR, the processor configures again and the overlay
works from the next frame start. Counters read after the reset count only
what followed it.
""")
    rng = run.rng
    reset_at = 1500
    deliveries = [Delivery(rng, rate=0.66), Delivery(rng, rate=0.66)]
    main = run.link([0, 1, 3, 2], deliveries[0])
    zone = run.link([1, 0, 2, 2], deliveries[1])
    lines = {MAIN: [], ZONE: []}
    for source in (main, zone):
        link = source.link
        source.idle(4)
        setup_block(source, rng)
        for block_number in range(6):
            packets = []
            for k in range(2):
                line = 1 + 2 * block_number + k
                frame_start = block_number == 4 and k == 0
                packet = video(rng, line, 0, 60, frame_start=frame_start)
                lines[link].append(packet)
                packets += [packet, audio(rng, 300 + line), gap(rng, 50)]
            block = source.block(m.SR, 2, packets)
            source.errors(block_number % 4, block[1], 2, violations=block_number % 2)
        source.tail(2)

    # Keep the cycles before the reset quiet so no character leaves at its edge
    release = reset_at + 16
    for delivery in deliveries:
        delivery.quiet.append((reset_at - m.L - 4, reset_at - m.L + 3))
        delivery.busy.append(release)
        delivery.busy.append(release + m.RESET_SYNC_CYCLES)
    run.core_reset(reset_at, 16)
    run.place()

    # Configure before and after the reset
    for link in (MAIN, ZONE):
        run.configure(20, link, 0x3 if link == MAIN else 0x1, (4, 19, 1, 12), key=2,
                      palette=palette(rng))
    run.write(release, m.LINK_BASES[MAIN] + 3, 2)
    run.configure(release + 2, MAIN, 0x3, (4, 19, 1, 12), key=2, palette=palette(rng))
    for link in (MAIN, ZONE):
        for packet in lines[link]:
            need = run.unit_time(packet, 4)
            if need < reset_at - 400 or need > release + 900:
                earliest = max(100, need - 900) if need < reset_at else max(release, need - 900)
                run.osd(earliest, link, 1, packet.line, 4,
                        osd_indices(rng, 16, key=2, key_share=0.1), need=need)
    for sound in [p for p in main.packets if p.kind == "audio"]:
        need = run.packet_time(sound)
        if need < reset_at - 400 or need > release + 900:
            earliest = max(100, need - 900) if need < reset_at else max(release, need - 900)
            run.replace(earliest, MAIN, sound.number, [rng.getrandbits(64) for _ in range(4)],
                        need=need)
    before = reset_at - 500
    run.read(before, m.link_counter(MAIN, "frames"))
    run.read(before, m.lane_counter(0, "violation"))
    read_all(run, run.stream_end + m.PARSE_DELAY + 60, lane_names=("violation", "corrected"),
             link_names=("unlock", "frames", "repl_used"))
    dropped = sum(1 for lane in range(8) if run.rx[release][lane][0])
    taken = sum(1 for lane in range(8) if run.rx[release + m.RESET_SYNC_CYCLES][lane][0])
    run.figures.append("core reset: rst_core_n low in cycles %d to %d, %d lanes deliver a "
                       "dropped character in cycle %d and %d lanes the first taken one in cycle %d"
                       % (reset_at, release - 1, dropped, release, taken,
                          release + m.RESET_SYNC_CYCLES))
    return run


def run_reset_sb():
    run = Run("reset_sb", 707, """
Sideband reset alone in mid-traffic. Both links run with overlay on. OSD runs
for later lines are queued before rst_sb_n falls and used after it rises,
because the destination queues and registers keep running. The lanes and tx
are not disturbed. A configuration write is offered in the first cycle after
the reset, the sideband restarts with a RESTART word whose credits count the
words still queued, and registers and counters read afterwards keep their
values.
""")
    rng = run.rng
    reset_at = 1700
    main = run.link([0, 1, 2, 3], Delivery(rng))
    zone = run.link([2, 2, 0, 1], Delivery(rng))
    lines = {MAIN: [], ZONE: []}
    for source in (main, zone):
        link = source.link
        setup_block(source, rng)
        packets = []
        for line in range(1, 11):
            packet = video(rng, line, 0, 60)
            lines[link].append(packet)
            packets += [packet, gap(rng, 80)]
        fill_blocks(source, packets, codewords=3)
        source.tail(2)
    run.sb_reset(reset_at, 20)
    release = reset_at + 20
    run.place()
    for link in (MAIN, ZONE):
        run.configure(20, link, 0x1, (10, 25, 1, 10), key=4, palette=palette(rng))
    run.write(release, m.LINK_BASES[ZONE] + 0x1F, 0x123456789)
    for link in (MAIN, ZONE):
        for packet in lines[link]:
            need = run.unit_time(packet, 10)
            if need < reset_at - 300:
                earliest = max(100, need - 900)
            elif need < release + 700:
                earliest = reset_at - 600
            else:
                earliest = max(release + 30, need - 900)
            run.osd(earliest, link, 1, packet.line, 10, osd_indices(rng, 16), need=need)
    end = run.stream_end + m.PARSE_DELAY + 60
    run.read(end, m.LINK_BASES[ZONE] + 0x1F)
    run.read(end, m.LINK_BASES[MAIN] + 0x01)
    read_all(run, end, lanes=(), link_names=("osd_late", "frames"))
    return run


# Reset phases against clk_sb, in ps after a rising edge, and whether sb_out_ready stays low
SIDEBAND_RESETS = [(2350, False), (150, False), (1450, False), (1050, True)]
CORE_RESETS = [(2350, False), (1050, False), (150, True)]
PHASE_NAMES = {150: "just after a rising edge", 1050: "just before a falling edge",
               1450: "just after a falling edge", 2350: "just before a rising edge"}
UNMAPPED = 0x0F0


def run_reset_offer():
    run = Run("reset_offer", 1212, """
Sideband transfers around resets in mid-traffic. Both links carry traffic with
replacement on. rst_sb_n is asserted four times and then rst_core_n three
times, at the points of the clk_sb period listed below. Each reset asserts
while a REPLACE packet is being sent, so sb_in_valid is high with one of its
words and stays high through the reset. Before each reset, eight writes to
unmapped addresses return CREDIT words while sb_out_ready is held low, and
sb_out_ready rises eight cycles before the reset, so sb_out_valid is high as
it asserts. In the resets marked held, sb_out_ready stays low until the last
two cycles of the reset. No word may be taken on sb_in or sent on sb_out at
a clk_sb edge while a reset pin is low. After each reset the first sb_out
word is a RESTART, and the cut packet is sent again from its header in the
first cycle after sb_in_ready rises. It must be taken there and replaces
its audio packet. Around each release of rst_core_n every lane carries a
character in each of five cycles: those in the cycle rst_core_n rises and
the next are dropped, and the one two cycles after the rise is the first to
leave, L cycles later. The processor configures both links again after each
core reset, and the next frame start loads the settings. Counters are read
between the sideband and the core resets and at the end.
""")
    rng = run.rng
    deliveries = [Delivery(rng), Delivery(rng)]
    main = run.link([0, 1, 0, 1], deliveries[0])
    zone = run.link([1, 0, 1, 1], deliveries[1])
    sounds = {MAIN: [], ZONE: []}
    starts = {MAIN: [], ZONE: []}
    numbers = {MAIN: 500, ZONE: 700}

    def traffic(source, codewords):
        # Send a line and an audio packet for each codeword but the last
        packets = []
        for line in range(1, codewords):
            sound = audio(rng, numbers[source.link] + len(sounds[source.link]))
            sounds[source.link].append(sound)
            packets += [video(rng, line, 0, 60), gap(rng, 12), sound, gap(rng, 40)]
        source.block(m.SR, codewords, packets)

    def frame(source):
        # Start a frame late enough for the settings written after a core reset
        start = video(rng, 0, 0, 8, frame_start=True)
        sound = audio(rng, numbers[source.link] + len(sounds[source.link]))
        sounds[source.link].append(sound)
        starts[source.link].append(start)
        source.block(m.SR, 2, [gap(rng, 60), start, gap(rng, 16), sound, gap(rng, 20),
                               video(rng, 1, 0, 60)])

    # Lay out the traffic, a frame start after each core reset
    for source in (main, zone):
        source.idle(4)
        setup_block(source, rng)
        for _ in range(7):
            traffic(source, 2)
        traffic(source, 3)
        for number in range(len(CORE_RESETS)):
            frame(source)
            if number < len(CORE_RESETS) - 1:
                traffic(source, 3)
        source.tail(2)
    run.preview()
    resets = []
    targets = []

    def target(link, earliest):
        # Pick the first free audio packet of a link parsed after earliest
        for sound in sounds[link]:
            if run.packet_time(sound) >= earliest and sound not in targets:
                return sound
        raise ValueError("no audio packet on link %d after cycle %d" % (link, earliest))

    def place_reset(earliest, phase, length):
        # Keep the release 100 ps clear of both clk_sb edges, so that no pin races the bench
        cycle = phase_cycle(earliest, phase)
        while edge_distance(cycle + length) < 100:
            length += 1
        return cycle, length

    # Margins of the reference model's timing, in cycles
    # FRAME and READ_DATA words stay 300 cycles clear of a reset. The packet sent again
    # after the RESTART must be queued 200 cycles before its audio packet is parsed, which
    # the model grants from about 330 cycles after the release. A frame start that loads
    # the settings written after a core reset enters at least 70 cycles after the release.
    output_clear = m.MARGIN_RESET + 30
    resend_ready = 360
    frame_after = 86

    # Place the sideband resets after the first frame start
    first_frame = max(run.packet_time([p for p in s.packets if p.kind == "video"][0])
                      for s in (main, zone))
    earliest = first_frame + output_clear
    for number, (phase, held) in enumerate(SIDEBAND_RESETS):
        cycle, length = place_reset(earliest, phase, 20)
        link = number % 2
        targets.append(target(link, cycle + length + resend_ready))
        resets.append((cycle, length, False, held, link, phase))
        earliest = cycle + length + 230

    # Place the core resets after the counter reads, each before a frame start
    middle = max(run.packet_time(t) for t in targets) + 80
    for number, (phase, held) in enumerate(CORE_RESETS):
        if number == 0:
            earliest = middle + 100 + output_clear
        else:
            earliest = max(max(run.packet_time(starts[link][number - 1]) for link in (MAIN, ZONE))
                           + output_clear, run.packet_time(targets[-1]) + 60)
        cycle, length = place_reset(earliest, phase, 16)
        following = min(run.packet_time(starts[link][number]) - m.PARSE_DELAY
                        for link in (MAIN, ZONE))
        if cycle + length + frame_after > following:
            raise ValueError("core reset at cycle %d too close to the frame start at %d"
                             % (cycle, following))
        link = number % 2
        targets.append(target(link, cycle + length + resend_ready))
        resets.append((cycle, length, True, held, link, phase))

    # Shape the resets, holds and lanes
    for cycle, length, core, held, link, phase in resets:
        release = cycle + length
        if core:
            run.core_reset(cycle, length)
            for delivery in deliveries:
                delivery.quiet.append((cycle - m.L - 4, cycle - m.L + 3))
                delivery.busy += [release + k for k in range(-1, 4)]
        else:
            run.sb_reset(cycle, length)
        end = release - 3 if held else cycle - 9
        run.hold(cycle - 100, end - (cycle - 100) + 1)
    run.place()

    # Send the processor's words around each reset
    # The writes come back as CREDIT words that wait for sb_out_ready, and the header of
    # the REPLACE packet is taken two to five cycles before the reset.
    for link in (MAIN, ZONE):
        run.configure(20, link, 0x2)
    for (cycle, length, core, held, link, phase), sound in zip(resets, targets):
        for index in range(8):
            run.write(cycle - 96, UNMAPPED + index, rng.getrandbits(36))
        run.replace(cycle - 6, link, sound.number, random_words(rng, 4), cut=True)
        if core:
            for other in (MAIN, ZONE):
                run.configure(cycle + length + 2, other, 0x2)
    names = ("repl_used", "repl_dropped")
    read_all(run, middle, lanes=(), link_names=names)
    run.read(middle, m.SB_BAD_ADDRESS)
    end = run.stream_end + m.PARSE_DELAY + 60
    read_all(run, end, lanes=(), link_names=names + ("frames",))
    run.read(end, m.SB_BAD_ADDRESS)

    # Describe each reset
    for (cycle, length, core, held, link, phase), sound in zip(resets, targets):
        release = cycle + length
        text = "%s low in cycles %d to %d, falling %.2f ns after a rising clk_sb edge (%s)" % (
            "rst_core_n" if core else "rst_sb_n", cycle, release - 1,
            sideband_phase(cycle) / 1000.0, PHASE_NAMES[phase])
        text += ", sb_out_ready %s" % ("held low to cycle %d" % (release - 3) if held
                                       else "high from cycle %d" % (cycle - 8))
        text += ", REPLACE for %s packet %d cut" % ("main" if link == MAIN else "zone-2",
                                                   sound.number)
        if core:
            lanes = [sum(1 for lane in range(8) if run.rx[release + k][lane][0])
                     for k in range(-1, 4)]
            text += ", lanes with characters in cycles %d to %d: %s" % (
                release - 1, release + 3, " ".join(str(n) for n in lanes))
        run.figures.append(text)
    return run


def run_framing():
    run = Run("framing", 808, """
Framing and packet damage. On main, lanes 0 and 2 receive a GAP in place of a
data character inside the same codeword, the eighth of each lane, so the last
entry of each lane's error table takes the framing error. That codeword passes
unchanged, and both lanes stay unframed (their later codewords keep their
errors) through the next SSB and are framed again by the following SR, while
the link unlocks and is counted.
A DSC packet inside the overlay window with an OSD run queued for its line
passes untouched, and the following video packet of the same line takes the
run. Reserved packet types pass untouched. On zone-2 an audio header sits in a
codeword that is uncorrectable on lane 1, so no lane is spliced until the next
SSB, and its queued replacement is dropped at the next audio packet. Later a
GAP inside a zone-2 codeword on lane 1 (lane 5 of the top) is counted, and
that counter is read, cleared and read again.
""")
    rng = run.rng
    main = run.link([0, 1, 2, 1], Delivery(rng))
    zone = run.link([1, 0, 0, 2], Delivery(rng))

    # Send DSC in the main window, then a GAP inside a codeword
    setup_block(main, rng)
    stream = dsc(rng, 5, 0, 20)
    picture = video(rng, 5, 0, 40)
    block = main.block(m.SSB, 3, [gap(rng, 30), stream, gap(rng, 10), picture, gap(rng, 20),
                                  reserved(rng, 7, 12), gap(rng, 20), video(rng, 6, 0, 40)])
    main.errors(1, block[2], 3)
    block = main.block(m.SSB, 3, [gap(rng, 100)])
    main.gap_inside(2, block[1], 40)
    main.gap_inside(0, block[1], 52)
    main.errors(2, block[1], 2)
    main.errors(0, block[1], 2)
    main.errors(2, block[2], 3)
    block = main.block(m.SSB, 2, [gap(rng, 50)])
    main.errors(2, block[0], 4)
    main.errors(1, block[1], 1)
    block = main.block(m.SR, 2, [gap(rng, 20), video(rng, 7, 0, 40), gap(rng, 10)])
    main.errors(2, block[0], 4)
    main.tail(2)

    # Damage the codeword holding a zone-2 audio header
    setup_block(zone, rng)
    damaged = audio(rng, 50)
    block = zone.block(m.SSB, 3, [gap(rng, 100), damaged, gap(rng, 20), video(rng, 2, 0, 40)])
    zone.uncorrectable(1, block[1])
    zone.errors(0, block[1], 4)
    following = audio(rng, 51)
    zone.block(m.SSB, 3, [gap(rng, 60), following, gap(rng, 20)])
    block = zone.block(m.SSB, 2, [gap(rng, 50)])
    zone.gap_inside(1, block[0], 30)
    zone.tail(2)
    run.place()

    # Enable overlay and replacement
    run.configure(20, MAIN, 0x1, (0, 31, 5, 7), key=1, palette=palette(rng))
    run.configure(20, ZONE, 0x3, (0, 15, 2, 2), key=1, palette=palette(rng))
    need = run.unit_time(picture, 0)
    run.osd(200, MAIN, 1, 5, 0, osd_indices(rng, 32, key=1), need=need)
    run.osd(210, ZONE, 1, 2, 0, osd_indices(rng, 16, key=1), need=run.packet_time(damaged))
    for sound in (damaged, following):
        run.replace(220, ZONE, sound.number, [rng.getrandbits(64) for _ in range(4)],
                    need=run.packet_time(sound))
    end = run.stream_end + m.PARSE_DELAY + 60
    read_all(run, end, lane_names=("framing", "corrected", "uncorrectable", "late"))

    # Clear lane 5's framing errors and read again
    framing = m.lane_counter(5, "framing")
    run.write(end + 1, framing, 0)
    run.read(end + 1, framing)
    run.read(end + 1, m.lane_counter(5, "corrected"))
    return run


def run_osd_timing():
    run = Run("osd_timing", 909, """
OSD timing. Main starts 17 frames, so its frame number wraps from 15 to 0
and the FRAME words show every number. OSD runs for later frames wait in
the queue while the current frame passes and are used when their frame
starts. In frame 5 the run for line 1 is sent after that line has passed and
is dropped as late at line 2, whose own run is used. In frame 9 a run labelled
eight frames behind is dropped as late. In the last frame a run labelled seven
frames ahead waits at the head of the queue, so line 2's run behind it is
never used. Zone-2 starts a few frames with its overlay off.
""")
    rng = run.rng
    main = run.link([0, 1, 1, 2], Delivery(rng))
    zone = run.link([0, 0, 1, 1], Delivery(rng))
    frames = []
    setup_block(main, rng)
    packets = []
    for number, frame in enumerate(range(2, 18)):
        start = video(rng, 0, 0, 8, frame_start=True)
        first = video(rng, 1, 0, 24)
        packets += [start, gap(rng, {6: 180, 9: 150, 11: 60}.get(frame, 6)), first, gap(rng, 40)]
        second = None
        if frame == 5 or number == 15:
            second = video(rng, 2, 0, 24)
            packets += [gap(rng, 330 if frame == 5 else 120), second, gap(rng, 10)]
        frames.append((frame % 16, first, second))
    fill_blocks(main, packets, codewords=4)
    main.tail(2)
    setup_block(zone, rng)
    packets = []
    for frame in range(5):
        if frame % 2:
            packets += [dsc(rng, 0, 0, 6, frame_start=True), gap(rng, 200)]
        else:
            packets += [video(rng, 0, 0, 8, frame_start=True), gap(rng, 200)]
    fill_blocks(zone, packets, codewords=4)
    zone.tail(2)
    run.place()

    run.configure(20, MAIN, 0x1, (0, 15, 1, 2), key=0, palette=palette(rng))
    late = 0
    for number, (frame, first, second) in enumerate(frames):
        need = run.unit_time(first, 0)
        indices = osd_indices(rng, 16, key=0)
        if frame == 5:
            run.osd(need + 220, MAIN, frame, 1, 0, indices, order=run.unit_time(second, 0) - 701)
            late += 1
        else:
            if frame == 9:
                run.osd(need - 480, MAIN, (frame - 8) % 16, 1, 0, osd_indices(rng, 16),
                        order=need - 701)
                late += 1
            run.osd(max(100, need - 900), MAIN, frame, 1, 0, indices, need=need)
        if second is not None:
            need = run.unit_time(second, 0)
            if number == len(frames) - 1:
                run.osd(max(100, need - 900), MAIN, (frame + 7) % 16, 1, 0,
                        osd_indices(rng, 16), need=need - 1)
            run.osd(max(100, need - 900), MAIN, frame, 2, 0, osd_indices(rng, 16, key=0),
                    need=need)
    read_all(run, run.stream_end + m.PARSE_DELAY + 60, lanes=(), link_names=("osd_late",
                                                                             "frames"))
    run.figures.append("OSD words expected late on main: %d" % late)
    return run


def run_config():
    run = Run("config", 1010, """
Registers and counters. Every link register of both links is written and
read back, unmapped addresses read zero and ignore writes, counters are read,
cleared by a write and read again, and a stray continuation word is counted
in sb_bad_words. Lane counters are read twice in a row and keep their
values, and a counter next to a cleared one keeps its value. Zone-2 lane 2
(lane 6 of the top) has one uncorrectable codeword, so its counter is read
twice, cleared and read again. WIN_X and palette writes arrive well after a
frame start: the lines of that frame keep the old window and colours and the
next frame start loads the new ones.
""")
    rng = run.rng
    main = run.link([0, 1, 0, 1], Delivery(rng))
    zone = run.link([1, 0, 1, 0], Delivery(rng))
    lines = []
    for source in (main, zone):
        source.idle(20)
        setup_block(source, rng, codewords=4, padding=330)
    packets = []
    for frame in range(2):
        packets.append(video(rng, 0, 0, 8, frame_start=True))
        for line in range(1, 4):
            packet = video(rng, line, 0, 60)
            lines.append(packet)
            packets += [packet, gap(rng, 100)]
    blocks = fill_blocks(main, packets, codewords=3)
    main.errors(1, blocks[0][1], 3, violations=1)
    main.errors(2, blocks[1][0], 2)
    main.tail(2)
    block = zone.block(m.SSB, 4, [gap(rng, 100), video(rng, 0, 0, 8, frame_start=True),
                                  gap(rng, 100)])
    zone.uncorrectable(2, block[3])
    zone.tail(2)
    run.place()

    # Write and read back every link register
    values = {}
    for link in (MAIN, ZONE):
        base = m.LINK_BASES[link]
        for offset, mask in sorted(m.LINK_REGISTER_MASKS.items()):
            if offset == 0 and link == MAIN:
                continue
            values[base + offset] = rng.getrandbits(48) & mask
    values[m.LINK_BASES[MAIN] + 1] = 8 | (23 << 16)
    values[m.LINK_BASES[MAIN] + 2] = 1 | (3 << 16)
    values[m.LINK_BASES[MAIN] + 3] = 15
    for address, value in sorted(values.items()):
        run.write(20, address, value)
    run.write(20, m.LINK_BASES[MAIN], 0x1)
    values[m.LINK_BASES[MAIN]] = 0x1
    end = run.stream_end + m.PARSE_DELAY + 60
    for address in sorted(values):
        run.read(end, address)
    for address in (0x000, 0x0FF, 0x104, 0x150, 0x307, 0x3F8, 0x400, 0xFFF):
        run.write(end + 1, address, rng.getrandbits(48))
        run.read(end + 1, address)
    run.stray(45, rng.getrandbits(64))

    # Move the window after the first frame start
    first_frame = [p for p in main.packets if p.kind == "video" and p.header >> 16 & 1][1]
    moved = run.packet_time(first_frame) + 200
    run.write(moved, m.LINK_BASES[MAIN] + 1, 40 | (55 << 16))
    for entry in range(6):
        run.write(moved, m.LINK_BASES[MAIN] + 0x10 + entry, rng.getrandbits(36))
    for packet in lines:
        frame = 2 if packet in lines[:3] else 3
        for x0 in (8, 40):
            need = run.unit_time(packet, x0)
            if frame == 2 and x0 == 40 or frame == 3 and x0 == 8:
                continue
            order = min(need - 700, moved - 1) if frame == 2 else None
            run.osd(max(100, need - 900), MAIN, frame, packet.line, x0, osd_indices(rng, 16),
                    need=need, order=order)

    # Read, clear and read the counters again
    middle = run.packet_time(lines[3]) - 150
    run.read(middle, m.link_counter(MAIN, "frames"))
    run.read(middle, m.lane_counter(1, "violation"))
    run.write(middle, m.link_counter(MAIN, "frames"), 0)
    run.write(middle, m.lane_counter(1, "violation"), 0)
    run.read(middle + 1, m.link_counter(MAIN, "frames"))
    run.read(middle + 1, m.lane_counter(1, "violation"))
    run.read(end + 2, m.link_counter(MAIN, "frames"))
    run.read(end + 2, m.SB_BAD_ADDRESS)
    read_all(run, end + 2, lane_names=("violation", "corrected"), link_names=("frames",
                                                                          "osd_late"))

    # Read a lane counter twice, clear its neighbour and read both
    corrected = m.lane_counter(1, "corrected")
    violation = m.lane_counter(1, "violation")
    run.read(end + 3, corrected)
    run.read(end + 3, corrected)
    run.write(end + 3, violation, 0)
    run.read(end + 3, corrected)
    run.read(end + 3, violation)

    # Read lane 6's uncorrectable codewords twice, clear and read again
    uncorrectable = m.lane_counter(6, "uncorrectable")
    run.read(end + 4, uncorrectable)
    run.read(end + 4, uncorrectable)
    run.write(end + 4, uncorrectable, 0)
    run.read(end + 4, uncorrectable)
    return run


def run_workload():
    run = Run("workload", 1111, """
Sustained workload. Every lane receives two characters every cycle with up to
two characters of skew. Every codeword of every lane carries one to five
symbol errors, some through code violations. Both links carry 600-pixel RGB
lines with a 32-unit overlay window fed with OSD runs on every other line,
audio packets on every line of which every other one is replaced, metadata
packets, and copy on. The bench measures codeword_cycles over the sustained
part and takes the activity for power.
""")
    rng = run.rng
    deliveries = [Delivery(rng, full=True), Delivery(rng, full=True)]
    main = run.link([0, 1, 2, 1], deliveries[0])
    zone = run.link([2, 0, 1, 1], deliveries[1])
    lines = {MAIN: [], ZONE: []}
    sounds = {MAIN: [], ZONE: []}
    for source in (main, zone):
        link = source.link
        setup_block(source, rng, codewords=9, padding=800)
        packets = []
        for line in range(1, 29):
            if line % 12 == 0:
                packets.append(video(rng, 0, 0, 8, frame_start=True))
            packet = video(rng, line % 12, 0, 600)
            sound = audio(rng, 400 + line)
            lines[link].append(packet)
            sounds[link].append(sound)
            packets += [packet, sound, gap(rng, 6)]
            if line % 3 == 0:
                packets += [metadata(rng, 900 + line, 2)]
        blocks = fill_blocks(source, packets, codewords=8, gaps={4: 1})
        for block in blocks:
            for codeword in block:
                for lane in range(4):
                    count = 1 + rng.randrange(5)
                    source.errors(lane, codeword, count, violations=int(rng.random() < 0.15))
        source.tail(2)
    run.place()
    for link in (MAIN, ZONE):
        run.configure(20, link, 0x7, (100, 131, 1, 11), key=7, palette=palette(rng, 8))
        for number, packet in enumerate(lines[link]):
            if number % 2 == 0 and packet.line != 0:
                need = run.unit_time(packet, 100)
                run.osd(max(100, need - 700), link, 1 + (number + 1) // 12, packet.line, 100,
                        osd_indices(rng, 32, key=7, key_share=0.1, colours=8), need=need)
        for number, sound in enumerate(sounds[link]):
            if number % 2 == 1:
                need = run.packet_time(sound)
                run.replace(max(100, need - 700), link, sound.number,
                            [rng.getrandbits(64) for _ in range(4)], need=need)
    read_all(run, run.stream_end + m.PARSE_DELAY + 60, lanes=(0, 5),
             lane_names=("violation", "corrected", "uncorrectable", "stale", "missing"),
             link_names=("osd_late", "repl_used", "repl_dropped", "copy_lost", "frames"))
    return run



def reserved_depth(rng, line, pixel, length, sampling, frame_start=False):
    # Build a video packet of component depth 3, which has no unit size
    header = ((m.TYPE_VIDEO << 60) | (length << 48) | (line << 36) | (pixel << 22)
              | (sampling << 20) | (3 << 18) | (int(frame_start) << 16))
    packet = SourcePacket("video", header, random_words(rng, length))
    packet.line = line
    packet.pixel = pixel
    packet.sampling = sampling
    packet.depth = 3
    return packet


def run_depth3_window():
    run = Run("depth3_window", 1414, """
Video of component depth 3 inside the overlay window. Both links have overlay
on over lines 1 to 8 and pixels 0 to 255. Main line 1 (RGB 8-bit) is replaced
from its run. Line 2 is a depth-3 RGB packet with no run of its own, while the
run for line 3 waits at the head of the queue, so nothing of line 2 changes.
Line 3 opens with a depth-3 YCbCr 4:2:2 packet over pixels 0 to 31 and goes
on with an 8-bit 4:2:2 packet from pixel 64, whose run is used. A run for
line 1 at pixel 200, past the end of that line, is dropped as late. A depth-3
4:2:0 header then starts frame 2, which loads a new colour table written
between the frames, and line 2 of frame 2 takes its colours from it. Zone-2
interleaves depth-3 lines in every sampling with 10 and 12-bit lines, each
with a run of its own from the packet's first pixel, so indices stand ready
for the depth-3 units, which are still never replaced. Zone-2's osd_late is
not read, because the specification leaves open whether a depth-3 packet
takes or leaves the indices of its line.
""")
    rng = run.rng
    main = run.link([0, 1, 2, 1], Delivery(rng))
    zone = run.link([1, 0, 2, 2], Delivery(rng))

    # Lay out main's two frames
    setup_block(main, rng)
    first = video(rng, 1, 0, 40)
    blank = reserved_depth(rng, 2, 0, 12, 0)
    opening = reserved_depth(rng, 3, 0, 4, 2)
    rest = video(rng, 3, 64, 40, sampling=2)
    start = reserved_depth(rng, 0, 0, 3, 3, frame_start=True)
    later = video(rng, 2, 0, 24)
    fill_blocks(main, [first, gap(rng, 60), blank, gap(rng, 60), opening, rest, gap(rng, 520),
                       start, gap(rng, 40), later, gap(rng, 20)], codewords=3)
    main.tail(2)

    # Lay out zone-2's lines
    setup_block(zone, rng)
    formats = [(0, 3), (1, 1), (2, 3), (0, 2), (3, 3), (3, 1), (1, 3)]
    zone_lines = []
    packets = []
    for number, (sampling, depth) in enumerate(formats):
        line = number + 1
        if depth == 3:
            packet = reserved_depth(rng, line, 0, 9, sampling)
        else:
            packet = video(rng, line, 0, 30, sampling, depth)
        zone_lines.append(packet)
        packets += [packet, gap(rng, 50)]
    fill_blocks(zone, packets, codewords=3)
    zone.tail(2)
    run.place()

    # Configure both links
    run.configure(20, MAIN, 0x1, (0, 255, 1, 8), key=9, palette=palette(rng))
    run.configure(20, ZONE, 0x1, (0, 255, 1, 8), key=9, palette=palette(rng))
    between = run.packet_time(rest) + 250
    if between + 400 > run.packet_time(start):
        raise ValueError("no room to write the colour table between main's frames")
    for entry, value in palette(rng).items():
        run.write(between, m.LINK_BASES[MAIN] + 0x10 + entry, value)

    # Feed main's runs, the run past the end of line 1 behind line 1's own
    need = run.unit_time(first, 0)
    run.osd(100, MAIN, 1, 1, 0, osd_indices(rng, 32, key=9, key_share=0.1), need=need)
    run.osd(100, MAIN, 1, 1, 200, osd_indices(rng, 16), need=need + 1)
    need = run.unit_time(rest, 0)
    run.osd(100, MAIN, 1, 3, 64, osd_indices(rng, 16), need=need)
    need = run.unit_time(later, 0)
    run.osd(between, MAIN, 2, 2, 0, osd_indices(rng, 16, key=9, key_share=0.1), need=need)

    # Feed zone-2's runs, one word for each depth-3 line
    for packet in zone_lines:
        step = 1 if packet.sampling < 2 else 2
        if packet.depth == 3:
            need = run.packet_time(packet, 1)
            run.osd(max(100, need - 900), ZONE, 1, packet.line, 0, osd_indices(rng, 16),
                    need=need)
            continue
        need = run.unit_time(packet, 0)
        run.osd(max(100, need - 900), ZONE, 1, packet.line, 0,
                osd_indices(rng, 16 if step == 2 else 30, key=9, key_share=0.1), need=need)
    end = run.stream_end + m.PARSE_DELAY + 60
    read_all(run, end, lanes=(), links=(MAIN,), link_names=("osd_late", "frames"))
    read_all(run, end, lanes=(), links=(ZONE,), link_names=("frames",))
    return run


def quiet_after(run, source, column, cycles):
    # Stop the link's delivery for some cycles after lane 0's character of a column
    delivery = run.deliveries[source.link]
    times = delivery.times(len(source.columns) + max(source.lags))
    start = times[column] + 1
    delivery.quiet.append((start, start + cycles - 1))
    return start


def run_splice_decisions():
    run = Run("splice_decisions", 1515, """
Splice decisions that come late. The top returns a decision when the last
character of its column is in, so a lane whose character came well before the
others gets its decision after read B has passed that character. The main
link runs with lane skews of 0 to 3 characters and stops delivering for 20
cycles three times, after lane 0's character of a column: in a gap packet, in
the third column of a replaced audio packet and inside the overlay window.
The characters of lanes 0 to 2 before each stop find no decision, so those
symbols keep their payload while lane 3 of the same columns is replaced, and
their decisions come stale and are dropped, at most two a cycle, so that some
of the characters after the stop miss theirs too. Zone-2 runs lane 0 four
characters ahead of the others and stops once inside a codeword's parity.
Every lane's stale and missing counters are read at the end.
""")
    rng = run.rng
    main = run.link([0, 1, 2, 3], Delivery(rng))
    zone = run.link([0, 4, 4, 4], Delivery(rng, rate=0.75))

    # Lay out main: a gap packet, a replaced audio packet and a line in the window
    setup_block(main, rng)
    filler = gap(rng, 60)
    sound = audio(rng, 4000)
    picture = video(rng, 1, 0, 48)
    main.block(m.SSB, 2, [gap(rng, 10), filler, gap(rng, 20), sound, gap(rng, 30), picture,
                          gap(rng, 20)])
    main.block(m.SSB, 1, [gap(rng, 40), audio(rng, 4001), gap(rng, 20)])
    main.tail(2)

    # Lay out zone-2 with a stop in a parity run
    setup_block(zone, rng)
    codewords = zone.block(m.SSB, 2, [gap(rng, 150)])
    zone.tail(2)

    # Place the stops
    stops = [quiet_after(run, main, filler.columns[30], 20)]
    stops.append(quiet_after(run, main, sound.columns[3], 20))
    stops.append(quiet_after(run, main, picture.columns[4], 20))
    parity = [n for n, c in enumerate(zone.columns) if c[0] == "parity" and c[1] == codewords[0]]
    stops.append(quiet_after(run, zone, parity[1], 20))
    run.place()

    # Replace both audio packets and feed the window
    run.configure(20, MAIN, 0x3, (0, 63, 1, 1), key=9, palette=palette(rng))
    for packet in [p for p in main.packets if p.kind == "audio"]:
        run.replace(100, MAIN, packet.number, random_words(rng, 4), need=run.packet_time(packet))
    run.osd(100, MAIN, 1, 1, 0, osd_indices(rng, 48), need=run.unit_time(picture, 0))
    read_all(run, run.stream_end + m.PARSE_DELAY + 60, lane_names=("stale", "missing"),
             link_names=("unlock", "osd_late", "repl_used", "repl_dropped"))
    run.figures.append("deliveries stop for 20 cycles from cycles %s" % ", ".join(
        str(s) for s in stops))
    return run


def run_deskew_overflow():
    run = Run("deskew_overflow", 1616, """
Deskew FIFO overflow. Both links are locked with replacement and overlay on
when one link's lanes stop in a run of 24 GAP columns between two codewords.
On main lane 3 stops for 18 cycles, so the FIFOs of lanes 0 to 2 fill, and on
zone-2 lanes 0 to 2 stop, so lane 3's FIFO fills. Each link unlocks, counts
it once, and splices nothing up to its next SSB (main) or SR (zone-2), while
the stopped lanes catch up at two characters a cycle. In between, an audio
packet with a queued replacement passes unchanged, and a frame start header
is not seen, so no FRAME word is sent and the OSD run for the next frame's
line 1 waits in the queue. After the relock the next audio packet is
replaced, the unused replacement is dropped as stale, and the next frame
start uses the waiting run.
""")
    rng = run.rng
    main = run.link([0, 1, 1, 2], Delivery(rng))
    zone = run.link([1, 0, 2, 1], Delivery(rng))
    sounds = {}
    lines = {}
    for source in (main, zone):
        link = source.link
        number = 700 + 100 * link
        setup_block(source, rng)
        lost = audio(rng, number)
        block = source.block(m.SSB, 3, [gap(rng, 150), lost, gap(rng, 20),
                                        video(rng, 0, 0, 8, frame_start=True),
                                        gap(rng, 40)], gaps={1: 24})
        kept = audio(rng, number + 1)
        line = video(rng, 1, 0, 32)
        source.block(m.SSB if link == MAIN else m.SR, 2,
                     [gap(rng, 20), kept, gap(rng, 20), video(rng, 0, 0, 8, frame_start=True),
                      gap(rng, 10), line, gap(rng, 20)])
        source.tail(2)
        sounds[link] = (lost, kept)
        lines[link] = line
        stop = [n for n, c in enumerate(source.columns)
                if c[0] == "control" and c[1] == m.GAP and n > block[0]][0]
        for lane in ((3,) if link == MAIN else (0, 1, 2)):
            source.stall(lane, stop, 18)
    run.place()

    # Replace both audio packets of each link and feed line 1 of frame 2
    for link in (MAIN, ZONE):
        run.configure(20, link, 0x3, (0, 63, 1, 1), key=9, palette=palette(rng))
        for sound in sounds[link]:
            run.replace(100, link, sound.number, random_words(rng, 4),
                        need=run.packet_time(sound))
        run.osd(100, link, 2, 1, 0, osd_indices(rng, 32), need=run.unit_time(lines[link], 0))
    read_all(run, run.stream_end + m.PARSE_DELAY + 60, lanes=(), link_names=(
        "unlock", "osd_late", "repl_used", "repl_dropped", "frames"))
    return run


def violation_character(rng):
    # Draw a character that is neither data nor a control code
    while True:
        raw = (rng.choice((0, 3)) << 16) | rng.getrandbits(16)
        if m.decode_character(raw)[0] == "violation":
            return raw


def run_counter_saturation():
    run = Run("counter_saturation", 1717, """
Counter saturation. Every lane receives two code violations a cycle, unframed,
for 32,767 cycles, so each code violation counter reads 0xFFFE. In one more
cycle lanes 0 to 3 receive two violations (65,536, which saturates) and lanes
4 to 7 one (65,535, exactly the top), and all read 0xFFFF. After another 400
cycles of two violations a cycle they still read 0xFFFF. Each counter is then
cleared and lane n receives n + 1 more violations, which it must count from
zero. The lanes pause between the phases so that every read sees a settled
value.
""")
    rng = run.rng
    start = 20
    phases = [[2] * 8] * 32767 + [None] * 600
    phases += [[2, 2, 2, 2, 1, 1, 1, 1]] + [None] * 600
    phases += [[2] * 8] * 400 + [None] * 600
    cleared = len(phases)
    phases += [None] * 300
    phases += [[1 if lane >= step else 0 for lane in range(8)] for step in range(8)]
    phases += [None] * 400
    run.stream_end = start + len(phases)
    run.cycles = run.stream_end + m.L + run.tail
    run.rx = [[(0, 0)] * 8 for _ in range(run.cycles)]
    for offset, counts in enumerate(phases):
        if counts is None:
            continue
        line = []
        for count in counts:
            data = 0
            for slot in range(count):
                data |= violation_character(rng) << (18 * slot)
            line.append(((1 << count) - 1, data))
        run.rx[start + offset] = line

    # Read every lane's code violation counter after each phase
    ends = [start + 32767, start + 32767 + 601, start + 32767 + 1202 + 400,
            start + len(phases)]
    for phase, end in enumerate(ends):
        for lane in range(8):
            if phase == 3:
                run.write(start + cleared, m.lane_counter(lane, "violation"), 0)
            run.read(end + 100, m.lane_counter(lane, "violation"))
    run.figures.append("phases end at cycles %s" % ", ".join(str(e) for e in ends))
    return run


def header_spacing(source, delivery, earlier, later, cycles):
    # Let a later packet's header column complete exactly so many cycles after an earlier one's
    lag = max(source.lags)
    delivery.spread(earlier.columns[0] + lag, later.columns[0] + lag, cycles)


def run_stale_replacements():
    run = Run("stale_replacements", 1818, """
Stale replacements ahead of the right one, at the bounds that the link
meets. Both links have replacement on. In the first episode each link uses a
replacement for audio packet 1000 and then takes replacements for packets
1001 to 1009, which never arrive: the slots hold two of four words and the
queue holds, on main, seven of one word ahead of the one-word replacement for
packet 1011, and on zone-2 five of one word ahead of the four-word one. Audio
packet 1010, which has none, makes them all stale at once, and the header of
packet 1011 reaches the parser exactly 20 cycles later. In the second
episode a slot holds the replacement for packet 2009 while replacements for
packets 2001 to 2007, which never arrive, fill the queue behind it, ahead of
the replacement for packet 2010. Packet 2008 makes them stale 20 cycles
before the header of packet 2010, which follows packet 2009 back to back.
Packets 1011, 2009 and 2010 must be replaced and every stale replacement
counted as dropped.
""")
    rng = run.rng
    deliveries = [Delivery(rng), Delivery(rng)]
    main = run.link([0, 1, 2, 1], deliveries[0])
    zone = run.link([1, 0, 1, 2], deliveries[1])
    episodes = {}
    for source in (main, zone):
        link = source.link
        length = 1 if link == MAIN else 4
        setup_block(source, rng)
        first = audio(rng, 1000)
        passing = audio(rng, 1010)
        target = audio(rng, 1011, length)
        source.block(m.SSB, 6, [gap(rng, 40), first, gap(rng, 420), passing, gap(rng, 7),
                                target, gap(rng, 40)])
        before = audio(rng, 2000)
        lost = audio(rng, 2008)
        held = audio(rng, 2009)
        last = audio(rng, 2010, length)
        source.block(m.SSB, 7, [gap(rng, 150), before, gap(rng, 300), lost, gap(rng, 17), held,
                                last, gap(rng, 120)])
        source.tail(2)
        episodes[link] = (first, passing, target, before, lost, held, last)
        header_spacing(source, deliveries[link], passing, target, 20)
        header_spacing(source, deliveries[link], lost, last, 20)
    run.place()

    # Queue both episodes' replacements well ahead of their packets
    for link in (MAIN, ZONE):
        first, passing, target, before, lost, held, last = episodes[link]
        run.configure(20, link, 0x2)
        need = run.packet_time(first)
        run.replace(100, link, 1000, random_words(rng, 4), need=need)
        stale = [4, 4] + [1] * (7 if link == MAIN else 5)
        for number, length in enumerate(stale):
            run.replace(100, link, 1001 + number, random_words(rng, length),
                        need=need + 1 + number)
        run.replace(100, link, 1011, random_words(rng, target.length), need=need + 20)
        need = run.packet_time(before)
        earliest = run.packet_time(target) + 100
        run.replace(earliest, link, 2000, random_words(rng, 4), need=need)
        run.replace(earliest, link, 2009, random_words(rng, 4), need=need + 1)
        for number in range(7 if link == MAIN else 5):
            run.replace(earliest, link, 2001 + number, random_words(rng, 1), need=need + 2 + number)
        run.replace(earliest, link, 2010, random_words(rng, last.length), need=need + 20)
    read_all(run, run.stream_end + m.PARSE_DELAY + 60, lanes=(),
             link_names=("repl_used", "repl_dropped"))
    for link in (MAIN, ZONE):
        first, passing, target, before, lost, held, last = episodes[link]
        run.figures.append("%s: header of packet 1011 %d cycles after packet 1010's, 2010 %d "
                           "cycles after 2008's" % (
                               "main" if link == MAIN else "zone-2",
                               run.packet_time(target) - run.packet_time(passing),
                               run.packet_time(last) - run.packet_time(lost)))
    return run


def run_stale_burst(lead=104):
    run = Run("stale_burst", 1919, """
A burst of stale replacements just before the audio header. Both links have
replacement on. Audio packet 3000 is replaced, and the replacement for packet
3001 then waits in a slot. Just before packets 3001 and 3002, which come back
to back, the processor sends replacements for packets 2993 to 2999, which are
stale on arrival, and then the replacement for packet 3002, whose last word
enters the queue no later than 20 cycles before that packet's header reaches
the parser. On main the burst is seven replacements of one word, on zone-2
two of four words and two of one word. The link must drop the burst while the
replacement for packet 3001 waits, and replace packets 3001 and 3002.
""")
    rng = run.rng
    main = run.link([0, 2, 1, 1], Delivery(rng))
    zone = run.link([2, 0, 1, 0], Delivery(rng))
    episodes = {}
    for source in (main, zone):
        setup_block(source, rng)
        before = audio(rng, 3000)
        held = audio(rng, 3001)
        last = audio(rng, 3002, 1)
        wait = 350 if source.link == MAIN else 440
        source.block(m.SSB, 7, [gap(rng, 60), before, gap(rng, wait), held, last, gap(rng, 60)])
        source.tail(2)
        episodes[source.link] = (before, held, last)
    run.place()

    # Send the burst so that the last replacement enters just in time
    for link in (MAIN, ZONE):
        before, held, last = episodes[link]
        run.configure(20, link, 0x2)
        need = run.packet_time(before)
        run.replace(100, link, 3000, random_words(rng, 4), need=need)
        run.replace(100, link, 3001, random_words(rng, 4), need=need + 1)
        header = run.packet_time(last) - 1
        burst = [1] * 7 if link == MAIN else [4, 4, 1, 1]
        for number, length in enumerate(burst):
            run.replace(header - lead, link, 2993 + number, random_words(rng, length),
                        order=header - lead + number)
        run.replace(header - lead, link, 3002, random_words(rng, last.length),
                    order=header - lead + len(burst))
    read_all(run, run.stream_end + m.PARSE_DELAY + 60, lanes=(),
             link_names=("repl_used", "repl_dropped"))
    return run


def run_cut_burst():
    run = Run("cut_burst", 2424, """
A burst of codewords cut short by SR takes one error table entry round twice
before its first holder's verdict. Main delivers two characters a cycle. After
an SR, codewords 0 to 6 carry two errors each on lane 0, and a pause of 400
cycles lets read B pass them. Codeword 7 then carries five errors on lane 0, and
codewords 8 to 22 are each cut short by an SR after one data character, so
entry 7 is allocated to codeword 15 and again to codeword 23, which carries
three errors on lane 0, before codeword 7's verdict arrives. Codeword 23 must
leave corrected with its own errors and new parity. The outcome of codewords 7
to 15 is free, so their characters, and every character whose form depends on
the running disparity after them, are left unchecked. The single characters of
codewords 16 to 22 are code violations of 18 ones, passed on as received,
which saturate the disparity so that codeword 23 is checked exactly. The
corrected, uncorrectable and late counters of lane 0 are read before codeword 7,
and the framing and code violation counters of all four lanes at the end.
""")
    rng = run.rng
    main = run.link([0, 1, 0, 1], Delivery(rng, full=True))

    # Fill entries 0 to 7, with a pause before codeword 7
    main.idle(4)
    block = main.block(m.SR, 8, [], gaps={7: 800})
    for number in block[:7]:
        main.errors(0, number, 2)
    main.errors(0, block[7], 5)

    # Cut fifteen codewords short, the last seven on code violations
    cuts = main.cut(15, 0)
    for number in cuts[8:]:
        for lane in range(4):
            main.send_raw(lane, number, 0, 0x3FFFF)

    # Reuse entry 7 for codeword 23
    last = main.block(m.SR, 1, [])
    main.errors(0, last[0], 3)
    main.tail(4)
    run.place()

    # Read the counters around the burst
    first = min(c["cycle"] for c in main.lanes[0] if c["codeword"] == block[7])
    for name in ("corrected", "uncorrectable", "late"):
        run.read(first - 100, m.lane_counter(0, name))
    end = run.stream_end + m.L + 20
    for lane in range(4):
        for name in ("framing", "violation"):
            run.read(end, m.lane_counter(lane, name))
    return run


def run_osd_leftover():
    run = Run("osd_leftover", 2020, """
OSD words left over past the window's right edge. Both links have overlay on
with a window from pixel 0, the first pixel of every line's packet, to pixel
15. On main each of four lines of 64 pixels has three runs of seven words,
for pixels 0 to 335, so one word is used and twenty are left over past the
window, past the end of the line and ahead of the next line's run, as many
at a time as the OSD queue and the two words in play hold. Zone-2 sends
lines of 16 pixels in pairs. The first line of a pair has a run of five
words, four of them left over, and the second line's run of one word waits
in the queue behind them, while the second line's header reaches the parser
28 cycles after the first line's last unit inside the window. The left-over
words are dropped as late, and every line's first word is used from its
first unit.
""")
    rng = run.rng
    deliveries = [Delivery(rng), Delivery(rng)]
    main = run.link([0, 1, 1, 2], deliveries[0])
    zone = run.link([1, 0, 2, 0], deliveries[1])
    lines = {MAIN: [], ZONE: []}
    setup_block(main, rng, codewords=4, padding=330)
    packets = []
    for line in range(1, 5):
        packet = video(rng, line, 0, 64)
        lines[MAIN].append(packet)
        packets += [packet, gap(rng, 450)]
    fill_blocks(main, packets, codewords=5)
    main.tail(2)
    setup_block(zone, rng, codewords=4, padding=330)
    packets = []
    pairs = []
    for pair in range(3):
        first = video(rng, 2 * pair + 1, 0, 16)
        second = video(rng, 2 * pair + 2, 0, 16)
        lines[ZONE] += [first, second]
        pairs.append((first, second))
        packets += [first, gap(rng, 16), second, gap(rng, 420)]
    fill_blocks(zone, packets, codewords=4)
    zone.tail(2)

    # Let the second line's header follow the first line's last unit inside the window by 28
    # cycles
    lag = max(zone.lags)
    for first, second in pairs:
        deliveries[ZONE].spread(first.columns[-1] + lag, second.columns[0] + lag, 28)
    run.place()

    run.configure(20, MAIN, 0x1, (0, 15, 1, 8), key=9, palette=palette(rng))
    run.configure(20, ZONE, 0x1, (0, 15, 1, 8), key=9, palette=palette(rng))
    for packet in lines[MAIN]:
        need = run.unit_time(packet, 0)
        for part in range(3):
            run.osd(max(100, need - 900), MAIN, 1, packet.line, 112 * part,
                    osd_indices(rng, 112), order=max(30, need - 700) + part)
    for first, second in pairs:
        need = run.unit_time(first, 0)
        run.osd(max(100, need - 900), ZONE, 1, first.line, 0, osd_indices(rng, 80),
                order=max(30, need - 800))
        run.osd(max(100, need - 900), ZONE, 1, second.line, 0, osd_indices(rng, 16),
                order=max(30, need - 800) + 1)
    read_all(run, run.stream_end + m.PARSE_DELAY + 60, lanes=(), link_names=("osd_late",
                                                                             "frames"))
    for first, second in pairs:
        run.figures.append("zone-2 line %d header %d cycles after line %d's last unit" % (
            second.line, run.packet_time(second) - run.unit_time(first, 15), first.line))
    return run

RUNS = [
    ("workload", run_workload),
    ("errors", run_errors),
    ("windows", run_windows),
    ("copy", run_copy),
    ("formats", run_formats),
    ("skew", run_skew),
    ("reset_core", run_reset_core),
    ("reset_sb", run_reset_sb),
    ("reset_offer", run_reset_offer),
    ("framing", run_framing),
    ("osd_timing", run_osd_timing),
    ("config", run_config),
    ("depth3_window", run_depth3_window),
    ("splice_decisions", run_splice_decisions),
    ("deskew_overflow", run_deskew_overflow),
    ("counter_saturation", run_counter_saturation),
    ("stale_replacements", run_stale_replacements),
    ("stale_burst", run_stale_burst),
    ("osd_leftover", run_osd_leftover),
    ("cut_burst", run_cut_burst),
]


def main(names):
    for name, builder in RUNS:
        if names and name not in names:
            continue
        print("run %s: building" % name, flush=True)
        run = builder()
        run.generate()
        print("run %s: %d cycles, %d sideband words in, %d out" % (
            name, run.cycles, len(run.words), len(run.sbout)), flush=True)


if __name__ == "__main__":
    main(sys.argv[1:])
