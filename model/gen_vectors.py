#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# gen_vectors.py    Scenario vectors for the frm testbench
# ---------------------------------------------------------------------------

import argparse
import filecmp
import math
import random
import sys
import tempfile
from collections import Counter
from dataclasses import dataclass, field
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import frm_model as model

BURST_MAX_BLOCKS = 32
STRAY_TAG        = 0xFFFF
RESERVED_FORMATS = (0b0010, 0b0011, 0b0100, 0b0101, 0b0110, 0b0111)

# ---------------------------------------------------------------------------
# Traffic builder
# ---------------------------------------------------------------------------

@dataclass
class Intended:
    channel: int
    opened: int
    errored: bool = False
    valid_bytes: int = 8
    values: list = field(default_factory=list)


# The builder keeps its own account of what each word is meant to do, and a
# case is written only when the model, decoding the sealed bits, agrees.
# Corruptions are applied after the CRC fields are sealed, so each one fails
# the word that closes its span.
class Traffic:
    """Block stream built word by word, with the outcome each word is meant to have."""

    def __init__(self, name, seed):
        self.random = random.Random(f"{seed}:{name}")
        self.blocks = []
        self.flips = []
        self.gaps = Counter()
        self.packet = None
        self.pending_eop = None
        self.burst_blocks = 0
        self.packet_id = 0
        self.dirty = False
        self.good = []
        self.intent = Counter()

    @property
    def lane(self):
        return len(self.blocks) % model.LANES

    # Words

    def control(self, burst=False, sop=False, channel=0, eop_format=None, flip=0):
        if eop_format is None:
            eop_format = model.FORMAT_NONE if self.pending_eop is None else self.pending_eop
        self.pending_eop = None
        self.blocks.append((True, model.control_word(burst, sop, eop_format, channel)))
        self.flips.append(flip)
        cycle = (len(self.blocks) - 1) // model.LANES
        protocol_error = False

        # CRC
        if flip or self.dirty:
            self.intent["CRC"] += 1
            if self.packet:
                self.packet.errored = True
        crc_bad = bool(flip or self.dirty)
        self.dirty = False

        # End
        if eop_format == model.FORMAT_ERROR or eop_format & model.FORMAT_VALID:
            if self.packet:
                self.close(cycle, eop_format == model.FORMAT_ERROR)
            else:
                protocol_error = True
        elif eop_format in RESERVED_FORMATS:
            protocol_error = True
            if self.packet:
                self.close(cycle, True)

        # Start
        if burst and sop:
            if self.packet:
                protocol_error = True
                self.close(cycle, True)
            self.packet_id += 1
            self.packet = Intended(channel, cycle, crc_bad)
            self.burst_blocks = 0
        elif burst:
            if not self.packet or self.packet.channel != channel:
                protocol_error = True
            if self.packet and self.packet.channel != channel:
                self.close(cycle, True)
            self.burst_blocks = 0

        if protocol_error:
            self.intent["PROTO"] += 1

    def close(self, cycle, errored):
        packet = self.packet
        self.packet = None
        count = len(packet.values)
        length = count * 8 - (8 - packet.valid_bytes) if count else 0
        if packet.opened == cycle:
            self.intent["RUNT"] += 1
        elif errored or packet.errored or length < model.MIN_PACKET_BYTES:
            self.intent["ERRS"] += 1
        else:
            self.intent["PKTS"] += 1
            self.good.append((packet.channel, length, packet.values))

    def idle(self, count=1, flip=0):
        for index in range(count):
            self.control(flip=flip if index == 0 else 0)

    def burst(self, channel, flip=0):
        self.control(burst=True, channel=channel, flip=flip)

    def start(self, channel, flip=0):
        self.control(burst=True, sop=True, channel=channel, flip=flip)

    def align(self, lane):
        while self.lane != lane:
            self.idle()

    def gap(self, cycles):
        boundary = -(-len(self.blocks) // model.LANES) * model.LANES
        self.gaps[boundary] += cycles

    def stray(self, count):
        for index in range(count):
            self.blocks.append((False, (STRAY_TAG << 48) | (index << 32) | self.random.getrandbits(32)))
            self.flips.append(0)
            self.intent["PROTO"] += 1

    # Packets

    def payload(self, length, flip_block=None, idle_between_bursts=0.0):
        count = -(-length // 8)
        for index in range(count):
            if self.burst_blocks == BURST_MAX_BLOCKS:
                if self.random.random() < idle_between_bursts:
                    self.idle(self.random.randint(1, 2))
                self.burst(self.packet.channel)
            position = len(self.packet.values)
            value = (self.packet_id << 48) | (position << 32) | self.random.getrandbits(32)
            if index == count - 1:
                self.packet.valid_bytes = length - 8 * (count - 1)
                value &= ~((1 << (8 * (8 - self.packet.valid_bytes))) - 1)
            flip = 1 << 5 if index == flip_block else 0
            self.dirty = self.dirty or bool(flip)
            self.blocks.append((False, value))
            self.flips.append(flip)
            self.packet.values.append(value)
            self.burst_blocks += 1

    def end(self, error=False):
        self.pending_eop = model.FORMAT_ERROR if error else model.eop_format_for(self.packet.valid_bytes)

    def send(self, channel, length, idles=1, sop_flip=0, flip_block=None, error=False,
             idle_between_bursts=0.0, gap_after=0, gap_cycles=0):
        """A packet whose EOP goes on the next control word, an idle one when idles > 0."""
        self.start(channel, sop_flip)
        if gap_after:
            self.payload(gap_after, None, idle_between_bursts)
            self.gap(gap_cycles)
            length -= gap_after
        self.payload(length, flip_block, idle_between_bursts)
        self.end(error)
        self.idle(idles)

    def train(self, items):
        for channel, length in items:
            self.send(channel, length, idles=0)
        self.idle()

    # Vectors

    def finish(self):
        if self.pending_eop is not None:
            self.idle()
        self.align(0)
        if self.packet:
            raise ValueError("scenario ends inside a packet")
        sealed = model.seal(self.blocks)
        blocks = [(is_control, value ^ flip) for (is_control, value), flip in zip(sealed, self.flips)]

        cycles = []
        for start in range(0, len(blocks), model.LANES):
            for _ in range(self.gaps[start]):
                lanes = [self.random.getrandbits(model.BLOCK_BITS) for _ in range(model.LANES)]
                cycles.append((0, self.random.getrandbits(model.LANES), lanes))
            group = blocks[start:start + model.LANES]
            ctrl = sum(1 << lane for lane, (is_control, _) in enumerate(group) if is_control)
            cycles.append((1, ctrl, [value for _, value in group]))
        return cycles

# ---------------------------------------------------------------------------
# Scenarios
# ---------------------------------------------------------------------------

def random_length(generator, largest=9600):
    return int(math.exp(generator.uniform(math.log(64), math.log(largest + 1))))


def scenario_basic(traffic):
    traffic.idle(3)
    traffic.send(1, 64, idles=0)
    traffic.send(2, 65, idles=2)
    traffic.gap(1)
    traffic.send(3, 72, idles=4)
    traffic.send(1, 200, idles=1)
    return ("Four good packets of 64, 65, 72 and 200 bytes on channels 1, 2 and 3, "
            "with idle words and one rx_valid gap.")


def scenario_mixed(traffic):
    generator = traffic.random
    traffic.idle(2)

    # Back-to-back minimum sizes
    for length in (64, 65, 72):
        traffic.train([(generator.randrange(256), length) for _ in range(24)])
    traffic.train([(generator.randrange(256), generator.choice((64, 65, 72))) for _ in range(48)])
    traffic.idle(3)

    # Random sizes
    lengths = [64, 65, 9599, 9600] + [random_length(generator) for _ in range(36)]
    generator.shuffle(lengths)
    for length in lengths:
        gap_after = 0
        if generator.random() < 0.3:
            gap_after = 8 * generator.randrange(1, -(-length // 8))
        traffic.send(generator.randrange(256), length, idles=generator.choice((0, 0, 1, 3)),
                     idle_between_bursts=0.3, gap_after=gap_after,
                     gap_cycles=generator.randint(1, 3))
        if generator.random() < 0.2:
            traffic.gap(generator.randint(1, 3))
    return ("Back-to-back packets of 64, 65 and 72 bytes, then random sizes up to 9,600 "
            "bytes on random channels 0 to 255, with idle words between bursts and "
            "rx_valid gaps inside and between packets.")


IN_CYCLE_CLOSERS = ("combined", "idle", "error", "sop", "channel", "reserved")


def scenario_errors(traffic):
    generator = traffic.random

    def good(count=1):
        for _ in range(count):
            traffic.send(generator.randrange(16), generator.randint(64, 300))

    # Data outside packets and words with no packet open
    traffic.stray(3)
    traffic.idle()
    good()
    traffic.stray(2)
    traffic.idle()
    traffic.control(eop_format=model.eop_format_for(8))
    traffic.control(eop_format=0b0101)
    traffic.burst(9)
    good()

    # CRC errors on data blocks
    traffic.send(3, 120, flip_block=4)
    good()
    traffic.send(4, 40, flip_block=1)
    good()

    # CRC errors on idle and burst words
    traffic.idle(flip=1 << 3)
    good()
    traffic.send(5, 400, idles=0)
    traffic.idle(flip=1)
    good()
    traffic.start(6)
    traffic.payload(96)
    traffic.idle(flip=1 << 10)
    traffic.payload(60)
    traffic.end()
    traffic.idle()
    good()
    traffic.start(7)
    traffic.payload(8 * BURST_MAX_BLOCKS)
    traffic.burst(7, flip=1 << 20)
    traffic.payload(100)
    traffic.end()
    traffic.idle()
    good()

    # EOP with error
    traffic.send(8, 200, idles=2, error=True)
    good()

    # Corrupted channel fields in SOP and combined words
    traffic.send(5, 150, sop_flip=1 << 32)
    good()
    traffic.send(200, 150, sop_flip=1 << 39)
    good()
    traffic.send(9, 130, idles=0)
    traffic.send(10, 130, sop_flip=1 << 33)
    good()

    # Runts across cycles and rx_valid gaps
    traffic.align(5)
    traffic.send(2, 20)
    good()
    traffic.align(7)
    traffic.start(3)
    traffic.gap(2)
    traffic.payload(16)
    traffic.end()
    traffic.idle()
    traffic.align(7)
    traffic.start(4)
    traffic.end()
    traffic.idle()
    good()
    traffic.send(5, 57)
    good()
    traffic.align(3)
    traffic.start(6)
    traffic.payload(24)
    traffic.gap(1)
    traffic.payload(8)
    traffic.gap(3)
    traffic.payload(8)
    traffic.end()
    traffic.idle()
    good()

    # In-cycle runt between good packets, each at a fixed lane
    traffic.align(0)
    traffic.send(1, 64, idles=0)
    traffic.send(2, 8, idles=0)
    traffic.send(3, 64)
    good()

    # In-cycle runts with every kind of closing word
    for closer in IN_CYCLE_CLOSERS * 2:
        sop_lane = generator.randint(0, 5)
        traffic.align(sop_lane)
        traffic.start(12)
        traffic.payload(generator.randint(0, 8 * (6 - sop_lane)))
        if closer == "combined":
            traffic.end()
            traffic.send(13, generator.randint(64, 100))
        elif closer == "idle":
            traffic.end()
            traffic.idle()
        elif closer == "error":
            traffic.end(error=True)
            traffic.idle()
        elif closer == "sop":
            traffic.send(13, generator.randint(64, 100))
        elif closer == "channel":
            traffic.burst(14)
            traffic.stray(2)
            traffic.idle()
        else:
            traffic.control(eop_format=generator.choice(RESERVED_FORMATS))
        good()

    # SOP inside a packet, after a long and a short part
    traffic.start(2)
    traffic.payload(300)
    traffic.send(3, 100)
    traffic.align(6)
    traffic.start(4)
    traffic.payload(24)
    traffic.send(5, 90)
    good()

    # Channel change inside a packet
    traffic.start(6)
    traffic.payload(200)
    traffic.burst(7)
    traffic.stray(4)
    traffic.idle()
    good(2)

    # Runt storm, each runt spanning two cycles
    traffic.align(1)
    for _ in range(40):
        traffic.start(8)
        traffic.payload(56)
        traffic.end()
    traffic.idle()
    good(3)
    return ("Errors between good packets: data outside packets, EOP, reserved and burst "
            "words with no packet open, CRC errors on data, burst and idle words, EOP "
            "with error, corrupted channel fields in SOP and combined words, runts across "
            "cycles and rx_valid gaps, in-cycle runts closed by every kind of word, SOP "
            "inside a packet, a channel change and a storm of 40 runts.")


CHANNEL_PLAN = (0, 7, 8, 15, 16, 17, 23, 24, 255)


def scenario_channels(traffic):
    generator = traffic.random
    plan = []
    for rank, channel in enumerate(CHANNEL_PLAN):
        plan += [(channel, False)] * (rank + 1) + [(channel, True)] * (rank % 3)
    generator.shuffle(plan)
    traffic.idle()
    for channel, error in plan:
        traffic.send(channel, generator.randint(64, 700), idles=generator.choice((1, 2)), error=error)
    return ("Good and errored packets on channels 0, 7, 8, 15, 16, 17, 23, 24 and 255, "
            "a different number on each, so that the own and shared counter sets read "
            "distinct values.")


def scenario_workload(traffic):
    generator = traffic.random
    traffic.train([(generator.randrange(256), 64) for _ in range(1000)])
    return ("1,000 back-to-back 64-byte packets on random channels, eight blocks in every "
            "cycle, with the EOP of each packet in the SOP word of the next.")


SCENARIOS = [
    ("basic",        scenario_basic,    16),
    ("mixed",        scenario_mixed,    16),
    ("errors",       scenario_errors,   16),
    ("channels",     scenario_channels, 16),
    ("channels_s8",  scenario_channels, 8),
    ("channels_s24", scenario_channels, 24),
    ("workload",     scenario_workload, 16),
]

# ---------------------------------------------------------------------------
# Case files
# ---------------------------------------------------------------------------

def expected_results(traffic, cycles, stat_channels):
    result = model.run_cycles(cycles, stat_channels)

    # Intent against the model
    good = [(item.channel, item.length, item.blocks) for item in result.outcomes if item.kind == "good"]
    found = Counter({
        "CRC":   result.crc_errors,
        "PROTO": result.proto_errors,
        "RUNT":  result.runt_drops,
        "ERRS":  sum(result.channel_errors),
        "PKTS":  sum(result.channel_packets),
    })
    if good != traffic.good or +found != +traffic.intent:
        raise ValueError(f"model gives {dict(found)}, scenario intends {dict(traffic.intent)}")
    return result


def write_case(directory, name, description, cycles, result, seed, corrupt=None):
    stem = Path(directory) / name
    rx_lines = [model.encode_rx(*cycle) for cycle in cycles]
    seg_lines = [f"{segment.encode():0{model.SEG_DIGITS}x}" for segment in result.segments]
    reg_lines = [f"{(address << 32) | value:0{model.REG_DIGITS}x}" for address, value in result.registers()]
    if corrupt:
        corrupt(seg_lines, reg_lines)

    model.write_hex(f"{stem}.rx.hex", rx_lines)
    model.write_hex(f"{stem}.seg.hex", seg_lines)
    model.write_hex(f"{stem}.reg.hex", reg_lines)

    stored = sum(len(item.blocks) for item in result.outcomes if item.kind != "cycle_runt")
    kinds = Counter(item.kind for item in result.outcomes)
    summary = [
        model.GENERATED_NOTE,
        "",
        f"Scenario {name}",
        "",
        description,
        "",
        f"rx_lines         {len(rx_lines)}",
        f"seg_lines        {len(seg_lines)}",
        f"reg_lines        {len(reg_lines)}",
        f"stat_channels    {result.stat_channels}",
        f"good_packets     {kinds['good']}",
        f"errored_packets  {kinds['errored']}",
        f"runts            {kinds['runt']}",
        f"in_cycle_runts   {kinds['cycle_runt']}",
        f"stored_segments  {stored}",
        f"commit_limit     {result.register(model.REG_COMMIT_LATENCY)}",
        f"seed             {seed}",
    ]
    Path(f"{stem}.txt").write_text("\n".join(summary) + "\n")
    return stem, len(rx_lines), len(seg_lines), stored


def corrupt_basic(seg_lines, reg_lines):
    """Flip one data bit of the third segment and add one to PKTS of channel 1."""
    value = int(seg_lines[2], 16) ^ 1
    seg_lines[2] = f"{value:0{model.SEG_DIGITS}x}"
    address = model.REG_CHANNEL_BASE + model.REG_CHANNEL_STRIDE * 1
    for index, line in enumerate(reg_lines):
        if int(line, 16) >> 32 == address:
            reg_lines[index] = f"{int(line, 16) + 1:0{model.REG_DIGITS}x}"


BAD_DESCRIPTION = ("The basic scenario with two deliberate faults in its expected results, "
                   "a flipped data bit in the third segment and one packet too many in "
                   "PKTS of channel 1. The model self-test must reject it.")


def generate(directory, seed):
    directory = Path(directory)
    (directory / "model_bad").mkdir(parents=True, exist_ok=True)
    report = []

    for name, build, stat_channels in SCENARIOS:
        traffic = Traffic(name.split("_")[0], seed)
        description = build(traffic)
        cycles = traffic.finish()
        result = expected_results(traffic, cycles, stat_channels)
        if stat_channels != 16:
            description += f" STAT_CHANNELS is {stat_channels}."
        report.append(write_case(directory, name, description, cycles, result, seed))
        if name == "basic":
            write_case(directory / "model_bad", "basic_bad", BAD_DESCRIPTION, cycles, result,
                       seed, corrupt_basic)
    return report


def compare_tree(expected, found):
    faults = []
    for path in sorted(Path(expected).rglob("*")):
        if path.is_file():
            other = Path(found) / path.relative_to(expected)
            if not other.is_file():
                faults.append(f"{other}: missing")
            elif not filecmp.cmp(path, other, shallow=False):
                faults.append(f"{other}: differs from the generator's output")
    return faults


def main():
    parser = argparse.ArgumentParser(description="Generate frm scenario vectors")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--output", default="tests/cases")
    parser.add_argument("--check", action="store_true",
                        help="regenerate into a scratch folder and compare with --output")
    arguments = parser.parse_args()

    if arguments.check:
        with tempfile.TemporaryDirectory() as scratch:
            generate(scratch, arguments.seed)
            faults = compare_tree(scratch, arguments.output)
        for fault in faults:
            print(f"FAIL {fault}")
        print("PASS vectors are up to date" if not faults else "FAIL vectors are stale")
        sys.exit(1 if faults else 0)

    for stem, rx_count, seg_count, stored in generate(arguments.output, arguments.seed):
        print(f"{stem.name:14s} {rx_count:6d} cycles {seg_count:6d} segments {stored:6d} stored")


if __name__ == "__main__":
    main()
