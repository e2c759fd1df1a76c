#!/usr/bin/env python3
import argparse
import random
import sys
from dataclasses import dataclass, field

import link_crc

FRAME_CYCLES = 320
CHANNELS = 80
TIME_SAMPLES = 4
SLOTS = 80
SLOT_BEATS = 4
WORDS_PER_FRAME = 64
CHANNELS_PER_DESTINATION = 16
PORTS = 4
SOURCES = 5
LOCAL = 4
SYNC_PATTERN = 0x1ACFFC1D
WORD_MASK = (1 << 256) - 1
BEAT_MASK = (1 << 64) - 1
LANE_MASK = 0xFFFFFFFF

FLAG_INCOMPLETE = 1 << 0
FLAG_LATE = 1 << 1
FLAG_MISSING = 1 << 2
FLAG_OVERFLOW = 1 << 3
FLAG_NO_PREVIOUS = 1 << 4

STATUS_CRC = 1 << 0
STATUS_ALIGN = 1 << 1
STATUS_PEER = 1 << 2
STATUS_SEQUENCE = 1 << 3
PEER_FLAGS = 0x1F

# pin-cycle figures
TX_FIFO_WORDS = 16
TX_ARRIVAL_LEAD = 12
TX_LATE_LEAD = 6
TXW_LATEST = 3
RELEASE_FIRST = 7
RELEASE_FULL_MARGIN = 2
LOCAL_READY = 16
PORT_COMPLETE = 4
PORT_READY = 20
OVERWRITE_GUARD = 16
STATUS_CRC_BEAT = FRAME_CYCLES + 2
STATUS_READ_LEAD = 24

OK = "ok"
BAD = "bad"
UNDEFINED = "undefined"

TX_STATE_FLAGS = {
    "late": FLAG_LATE | FLAG_MISSING,
    "missing": FLAG_MISSING,
    "overflow": FLAG_MISSING,
}

ADDRESS_COMMIT = 0x0000
ADDRESS_READ_OFFSET = 0x0001
ADDRESS_ERROR_CLEAR = 0x0002
ADDRESS_MAP = 0x0010
PORT_ENABLE = 0x00
PORT_TX_OFFSET = 0x01
PORT_LINK_DELAY = 0x02
PORT_TX_SLOTS = 0x10
PORT_RX_SLOTS = 0x20
LINK_DELAY_RANGE = range(16, 320)
ERROR_LINK_DELAY = 0
ERROR_CHANNEL_MAP = 1

# a group takes a COMMIT that was on the pins this many cycles before its apply cycle (the frame
# start for ingest, the start of the next frame for the others), and a register write WRITE_LEAD
# cycles before it; a group with no frame in progress applies a COMMIT this many cycles after it
COMMIT_LEAD = {"ingest": 1, "read": 13, "tx": 8, "rx": 6}
WRITE_LEAD = {"ingest": 2, "read": 14, "tx": 8, "rx": 6}


def reset_map():
    return [LOCAL if channel % 5 == 0 else channel % 5 - 1 for channel in range(CHANNELS)]


def map_legal(channel_map):
    return all(channel_map.count(code) <= CHANNELS_PER_DESTINATION for code in range(SOURCES))


def reset_slot_mask():
    return sum(1 << slot for slot in range(96) if slot % 5 != 0)


def data_slots(mask):
    slots = [slot for slot in range(1, SLOTS) if (mask >> slot) & 1]
    return slots[:WORDS_PER_FRAME]


def port_address(port, register):
    return 0x100 * (port + 1) + register


def config_word(address, data):
    return ((address & 0xFFFF) << 32) | (data & LANE_MASK)


def map_words(channel_map):
    words = []
    for register in range(CHANNELS // 8):
        value = 0
        for member in range(8):
            value |= (channel_map[8 * register + member] & 7) << (3 * member)
        words.append(config_word(ADDRESS_MAP + register, value))
    return words


def slot_table_words(port, register, mask):
    return [
        config_word(port_address(port, register + word), (mask >> (32 * word)) & LANE_MASK)
        for word in range(3)
    ]


def output_position(position):
    source = position % SOURCES
    index_in_time = position // (SOURCES * TIME_SAMPLES)
    time = (position % (SOURCES * TIME_SAMPLES)) // SOURCES
    return source, time, index_in_time, CHANNELS_PER_DESTINATION * time + index_in_time


def output_index(source, time, index_in_time):
    return SOURCES * TIME_SAMPLES * index_in_time + SOURCES * time + source


# registers

def reset_shadow():
    return {
        "read_offset": 320,
        "channel_map": reset_map(),
        "port_enable": [0] * PORTS,
        "tx_offset": [16] * PORTS,
        "link_delay": [64] * PORTS,
        "tx_slots": [reset_slot_mask()] * PORTS,
        "rx_slots": [reset_slot_mask()] * PORTS,
    }


def merge_slots(mask, word, data):
    mask &= ~(LANE_MASK << (32 * word))
    return mask | (data << (32 * word))


def write_shadow(shadow, address, data):
    if address == ADDRESS_READ_OFFSET:
        shadow["read_offset"] = data & 0x3FF
    elif ADDRESS_MAP <= address < ADDRESS_MAP + CHANNELS // 8:
        base = 8 * (address - ADDRESS_MAP)
        for member in range(8):
            shadow["channel_map"][base + member] = (data >> (3 * member)) & 7
    elif 0x100 <= address < 0x100 * (PORTS + 1):
        port = (address >> 8) - 1
        register = address & 0xFF
        if register == PORT_ENABLE:
            shadow["port_enable"][port] = data & 1
        elif register == PORT_TX_OFFSET:
            shadow["tx_offset"][port] = data & 0x3FF
        elif register == PORT_LINK_DELAY:
            shadow["link_delay"][port] = data & 0x3FF
        elif PORT_TX_SLOTS <= register < PORT_TX_SLOTS + 3:
            shadow["tx_slots"][port] = merge_slots(
                shadow["tx_slots"][port], register - PORT_TX_SLOTS, data)
        elif PORT_RX_SLOTS <= register < PORT_RX_SLOTS + 3:
            shadow["rx_slots"][port] = merge_slots(
                shadow["rx_slots"][port], register - PORT_RX_SLOTS, data)


def copy_shadow(shadow):
    return {name: list(value) if isinstance(value, list) else value
            for name, value in shadow.items()}


def group_kind(group):
    return group if isinstance(group, str) else group[0]


class Registers:
    def __init__(self):
        self.shadow = reset_shadow()
        self.words = []
        self.groups = ["ingest", "read"] + [("tx", port) for port in range(PORTS)]
        self.groups += [("rx", port) for port in range(PORTS)]
        self.views = {group: copy_shadow(self.shadow) for group in self.groups}
        self.view_next = {group: 0 for group in self.groups}
        self.view_commit = {group: None for group in self.groups}
        self.active = {}
        for group in self.groups:
            self.active[group] = self.group_values(group)
        self.pending = set()
        self.config_error = [0, 0]

    def group_values(self, group):
        shadow = self.views[group]
        if group == "ingest":
            return {"channel_map": list(shadow["channel_map"]),
                    "port_enable": list(shadow["port_enable"])}
        if group == "read":
            return {"read_offset": shadow["read_offset"]}
        kind, port = group
        if kind == "tx":
            return {"tx_offset": shadow["tx_offset"][port],
                    "tx_slots": shadow["tx_slots"][port],
                    "port_enable": shadow["port_enable"][port]}
        return {"link_delay": shadow["link_delay"][port],
                "rx_slots": shadow["rx_slots"][port],
                "port_enable": shadow["port_enable"][port]}

    # words in the order of ingest_data, where ERROR_CLEAR and a refused link delay act at once
    def write(self, address, data, cycle=0):
        data &= LANE_MASK
        if address == ADDRESS_ERROR_CLEAR:
            for bit in (ERROR_LINK_DELAY, ERROR_CHANNEL_MAP):
                if (data >> bit) & 1:
                    self.config_error[bit] = 0
            return
        if address >> 8 in range(1, PORTS + 1) and address & 0xFF == PORT_LINK_DELAY \
                and data & 0x3FF not in LINK_DELAY_RANGE:
            self.config_error[ERROR_LINK_DELAY] = 1
            return
        if address != ADDRESS_COMMIT:
            write_shadow(self.shadow, address, data)
        self.words.append((cycle, address, data))

    def update(self, group, cycle):
        kind = group_kind(group)
        while self.view_next[group] < len(self.words):
            word_cycle, address, data = self.words[self.view_next[group]]
            if address == ADDRESS_COMMIT:
                if word_cycle + COMMIT_LEAD[kind] > cycle:
                    break
                self.pending.add(group)
                self.view_commit[group] = word_cycle
            else:
                if word_cycle + WRITE_LEAD[kind] > cycle:
                    break
                write_shadow(self.views[group], address, data)
            self.view_next[group] += 1

    def apply(self, group, cycle):
        self.update(group, cycle)
        if group in self.pending:
            values = self.group_values(group)
            if group == "ingest" and not map_legal(values["channel_map"]):
                values["channel_map"] = self.active[group]["channel_map"]
                self.config_error[ERROR_CHANNEL_MAP] = 1
            self.active[group] = values
            self.pending.discard(group)
            return True
        return False


# records

@dataclass
class SentWord:
    frame: int
    index: int
    arrival: int
    data: int
    empty: bool


@dataclass
class Frame:
    number: int
    start: int
    channel_map: list
    port_enable: list
    end: int = None
    cut_short: bool = False
    words: dict = field(default_factory=dict)
    incomplete: set = field(default_factory=set)
    counts: dict = field(default_factory=dict)


@dataclass
class LinkFrame:
    frame: int
    start: int
    number: int
    first: bool
    slots: list
    beats: list = None
    flags: int = 0
    crc: int = None
    word_states: dict = field(default_factory=dict)


@dataclass
class ReceivedFrame:
    lane_arrival: tuple
    beats: list


@dataclass
class Release:
    frame: int
    cycle: int
    link_frames: tuple
    status: int = None
    number: int = None


@dataclass
class OutputFrame:
    frame: int
    start: int
    words: list
    states: list
    error: list


# link frame assembly

def sync_beats(number, previous_flags, previous_crc):
    return [
        (SYNC_PATTERN << 32) | SYNC_PATTERN,
        ((previous_flags & 0xFF) << 32) | (number & 0xFFFF),
        (previous_crc if previous_crc is not None else 0) & LANE_MASK,
        0,
    ]


def word_beats(word):
    return [(word >> (64 * beat)) & BEAT_MASK for beat in range(SLOT_BEATS)]


def beats_word(beats):
    word = 0
    for beat, value in enumerate(beats):
        word |= (value & BEAT_MASK) << (64 * beat)
    return word


def assemble_link_frame(slot_words, slot_list, number, previous_flags, previous_crc):
    beats = sync_beats(number, previous_flags, previous_crc)
    words = dict(zip(slot_list, slot_words))
    for slot in range(1, SLOTS):
        beats += word_beats(words.get(slot, 0))
    return beats


def data_slot_crc(beats, slot_list, method=link_crc.table_beats):
    fed = []
    for slot in slot_list:
        fed += beats[SLOT_BEATS * slot:SLOT_BEATS * (slot + 1)]
    return method(fed)


def build_link_stream(frame_words, slot_mask):
    slot_list = data_slots(slot_mask)
    frames = []
    flags = FLAG_NO_PREVIOUS
    crc = None
    for number, words in enumerate(frame_words):
        beats = assemble_link_frame(words[:len(slot_list)], slot_list, number, flags, crc)
        frames.append(beats)
        flags = 0
        crc = data_slot_crc(beats, slot_list)
    return frames


# read and write window

def classify(read_cycle, write, next_write):
    if write is None:
        return BAD
    _, ready, complete = write
    if read_cycle <= complete:
        return BAD
    if next_write is not None:
        next_arrival, next_ready, _ = next_write
        if read_cycle > next_ready:
            return BAD
        if read_cycle > next_arrival - OVERWRITE_GUARD:
            return UNDEFINED
    if read_cycle < ready:
        return UNDEFINED
    return OK


def local_write(arrival):
    return arrival, arrival + LOCAL_READY, arrival


def port_write(slot_start):
    return slot_start, slot_start + PORT_READY, slot_start + PORT_COMPLETE


def window_for_local_map(channel_map):
    channels = [channel for channel in range(CHANNELS) if channel_map[channel] == LOCAL]
    lowest, highest = 0, 2 * FRAME_CYCLES
    for index_in_time, channel in enumerate(channels[:CHANNELS_PER_DESTINATION]):
        for time in range(TIME_SAMPLES):
            arrival = CHANNELS * time + channel
            position = output_index(0, time, index_in_time)
            lowest = max(lowest, arrival + LOCAL_READY - position)
            highest = min(highest, arrival + 2 * FRAME_CYCLES - OVERWRITE_GUARD - position)
    return lowest, highest


def window_for_port(port, link_delay, slot_mask):
    slot_list = data_slots(slot_mask)
    lowest, highest = link_delay + STATUS_READ_LEAD, 2 * FRAME_CYCLES
    for index, slot in enumerate(slot_list):
        time, index_in_time = divmod(index, CHANNELS_PER_DESTINATION)
        start = link_delay + SLOT_BEATS * slot
        position = output_index(port + 1, time, index_in_time)
        lowest = max(lowest, start + PORT_READY - position)
        highest = min(highest, start + 2 * FRAME_CYCLES - OVERWRITE_GUARD - position)
    return lowest, highest


def minimum_tx_offset(channel_map, port, slot_mask):
    slot_list = data_slots(slot_mask)
    counts = {}
    lowest = 0
    for position in range(FRAME_CYCLES):
        time, channel = divmod(position, CHANNELS)
        if channel_map[channel] != port:
            continue
        index_in_time = counts.get(time, 0)
        counts[time] = index_in_time + 1
        index = CHANNELS_PER_DESTINATION * time + index_in_time
        if index_in_time < CHANNELS_PER_DESTINATION and index < len(slot_list):
            lowest = max(lowest, position + TX_ARRIVAL_LEAD - SLOT_BEATS * slot_list[index])
    return lowest


# block model

class SkaraCt:
    def __init__(self, elastic_depth=32, pointer_shift=None):
        assert elastic_depth % 2 == 0 and 24 <= elastic_depth <= 48
        self.elastic_depth = elastic_depth
        # cycles by which a lane's synchronizer sees its write pointer later (+1) or
        # earlier (-1) than with ideal clock edges, by (port, lane)
        self.pointer_shift = dict(pointer_shift or {})
        self.registers = Registers()
        self.frames = []
        self.outputs = []
        self.output_skipped = []
        self.output_current = None
        self.output_next = 0
        self.links = [[] for _ in range(PORTS)]
        self.link_current = [None] * PORTS
        self.link_next = [0] * PORTS
        self.link_number = [0] * PORTS
        self.link_first = [False] * PORTS
        self.link_flush = [None] * PORTS
        self.link_flags = [0] * PORTS
        self.port_commit = [None] * PORTS
        self.link_crc = [None] * PORTS
        self.tx_held = [[] for _ in range(PORTS)]
        self.tx_unsent = [[] for _ in range(PORTS)]
        self.releases = [{} for _ in range(PORTS)]
        self.release_current = [None] * PORTS
        self.release_next = [0] * PORTS
        self.memory = {}
        self.received = [[] for _ in range(PORTS)]
        self.marks = [[{}, {}] for _ in range(PORTS)]

    # inputs

    def receive(self, port, frames):
        self.received[port] = list(frames)
        for lane in range(2):
            self.marks[port][lane] = self.lane_marks(self.received[port], lane)

    @staticmethod
    def lane_marks(frames, lane):
        order = sorted(range(len(frames)), key=lambda index: frames[index].lane_arrival[lane])
        marks = {}
        locked = False
        expected = None
        misses = 0
        candidate = None
        for index in order:
            frame = frames[index]
            arrival = frame.lane_arrival[lane]
            pattern = (frame.beats[0] >> (32 * lane)) & LANE_MASK == SYNC_PATTERN
            if locked:
                while expected < arrival and locked:
                    misses += 1
                    expected += FRAME_CYCLES
                    locked = misses < 2
                if locked and arrival == expected:
                    misses = 0 if pattern else misses + 1
                    locked = misses < 2
                    if locked:
                        marks[index] = arrival
                    expected = arrival + FRAME_CYCLES
            if locked:
                continue

            # a search keeps its first pattern and ignores others until 320 beats later
            if candidate is not None and arrival - candidate == FRAME_CYCLES and pattern:
                locked = True
                misses = 0
                expected = arrival + FRAME_CYCLES
                marks[index] = arrival
                candidate = None
                continue
            if candidate is not None and arrival - candidate >= FRAME_CYCLES:
                candidate = None
            if candidate is None and pattern:
                candidate = arrival
        return marks

    def run(self, ingest, cycles):
        idle = (0, 0, 0, 0)
        for cycle in range(cycles):
            pulse_before = cycle > 0 and cycle - 1 < len(ingest) and ingest[cycle - 1][0]
            self.frame_boundary(cycle, pulse_before)
            self.read_boundary(cycle)
            for port in range(PORTS):
                self.tx_boundary(port, cycle)
                self.rx_boundary(port, cycle)
            self.ingest(cycle, ingest[cycle] if cycle < len(ingest) else idle)
        self.finish(cycles)
        return self

    # ingest and distributor

    def frame_boundary(self, cycle, pulse_before):
        current = self.frames[-1] if self.frames else None
        if current is None and not pulse_before:
            return
        if current is not None and not pulse_before and cycle != current.start + FRAME_CYCLES:
            return
        if current is not None:
            current.end = cycle
            current.cut_short = cycle < current.start + FRAME_CYCLES
        self.registers.apply("ingest", cycle)
        active = self.registers.active["ingest"]
        frame = Frame(len(self.frames), cycle, list(active["channel_map"]),
                      list(active["port_enable"]))
        self.frames.append(frame)

    def ingest(self, cycle, inputs):
        _, valid, config, data = inputs
        if valid and config:
            self.registers.write((data >> 32) & 0xFFFF, data & LANE_MASK, cycle)
        if not self.frames:
            return
        frame = self.frames[-1]
        position = cycle - frame.start
        time, channel = divmod(position, CHANNELS)
        destination = frame.channel_map[channel]
        if destination > LOCAL:
            return
        empty = not valid or config
        index_in_time = frame.counts.get((time, destination), 0)
        frame.counts[(time, destination)] = index_in_time + 1
        if index_in_time >= CHANNELS_PER_DESTINATION or empty:
            frame.incomplete.add(destination)
        if index_in_time >= CHANNELS_PER_DESTINATION:
            return
        if destination != LOCAL and not frame.port_enable[destination]:
            return
        index = CHANNELS_PER_DESTINATION * time + index_in_time
        word = SentWord(frame.number, index, cycle, 0 if empty else data & WORD_MASK, empty)
        frame.words.setdefault(destination, {})[index] = word

    # output frames

    def read_boundary(self, cycle):
        current = self.output_current
        if current is not None and cycle == current.start + FRAME_CYCLES:
            self.output_current = None
        if self.output_current is None:
            self.registers.apply("read", cycle)
        read_offset = self.registers.active["read"]["read_offset"]
        while self.output_next < len(self.frames):
            frame = self.frames[self.output_next]
            start = frame.start + read_offset
            if start > cycle:
                break
            if start == cycle and self.output_current is None:
                self.output_current = OutputFrame(frame.number, cycle, [], [], [])
                self.outputs.append(self.output_current)
            else:
                self.output_skipped.append(frame.number)
            self.output_next += 1

    # transmit side

    def tx_boundary(self, port, cycle):
        current = self.link_current[port]
        if current is not None and cycle == current.start + FRAME_CYCLES:
            self.finish_link(port, current)
            self.link_current[port] = None
        if self.link_current[port] is None:
            enabled_before = self.registers.active[("tx", port)]["port_enable"]
            if self.registers.apply(("tx", port), cycle):
                enabled = self.registers.active[("tx", port)]["port_enable"]
                if enabled and not enabled_before:
                    self.link_first[port] = True
                    self.link_number[port] = 0
                    self.link_flush[port] = cycle
                    self.time_base_enable(port, ("rx", port), ("tx", port))
        active = self.registers.active[("tx", port)]
        while self.link_next[port] < len(self.frames):
            frame = self.frames[self.link_next[port]]
            start = frame.start + active["tx_offset"]
            if start > cycle:
                break
            running = active["port_enable"] and self.time_base_running(port, frame)
            if start == cycle and self.link_current[port] is None and running:
                link = LinkFrame(frame.number, cycle, self.link_number[port] & 0xFFFF,
                                 self.link_first[port], data_slots(active["tx_slots"]))
                self.link_current[port] = link
                self.links[port].append(link)
                self.link_number[port] += 1
            elif running and frame.port_enable[port]:
                self.tx_unsent[port].append(frame.number)
            self.link_next[port] += 1

    def finish_link(self, port, link):
        frame = self.frames[link.frame]
        words = frame.words.get(port, {})
        flush = self.link_flush[port]
        states = {}
        for index, slot in enumerate(link.slots):
            word = words.get(index)
            slot_cycle = link.start + SLOT_BEATS * slot
            if word is None or (flush is not None and word.arrival + TXW_LATEST <= flush):
                states[index] = "missing"
            elif word.arrival >= slot_cycle - TX_LATE_LEAD:
                states[index] = "late"
            else:
                states[index] = "sent"

        # fifo occupancy in order of arrival; a drop before the link frame starts is
        # reported in the sync slot that opens it
        held = self.tx_held[port]
        early_overflow = 0

        # words of a link frame that was not sent wait until this one starts and drops them as
        # late, all in one cycle, and the rest meet the full FIFO
        stale = []
        for number in [number for number in self.tx_unsent[port] if number < link.frame]:
            stale += self.frames[number].words.get(port, {}).values()
            self.tx_unsent[port].remove(number)
        kept = 0
        for word in sorted(stale, key=lambda word: word.arrival):
            enter = word.arrival + TXW_LATEST
            if sum(1 for begin, end in held if begin <= enter < end) >= TX_FIFO_WORDS:
                early_overflow = FLAG_OVERFLOW
            else:
                held.append((enter, link.start - 1))
                kept += 1
        early_late = FLAG_LATE if kept else 0

        # a sent word's entry takes a new word from the cycle before its slot
        waiting = sorted((words[index].arrival, index) for index, state in states.items()
                         if state == "sent")
        for arrival, index in waiting:
            enter = arrival + TXW_LATEST
            if sum(1 for begin, end in held if begin <= enter < end) >= TX_FIFO_WORDS:
                states[index] = "overflow"
                if enter < link.start:
                    early_overflow = FLAG_OVERFLOW
            else:
                held.append((enter, link.start + SLOT_BEATS * link.slots[index] - 1))

        flags = FLAG_LATE if any(index >= len(link.slots) for index in words) else 0
        if any(state == "overflow" and words[index].arrival + TXW_LATEST >= link.start
               for index, state in states.items()):
            flags |= FLAG_OVERFLOW
        if any(state == "sent" and words[index].empty for index, state in states.items()):
            flags |= FLAG_INCOMPLETE
        slot_words = []
        for index in range(len(link.slots)):
            state = states[index]
            flags |= TX_STATE_FLAGS.get(state, 0)
            slot_words.append(words[index].data if state == "sent" else 0)
        link.word_states = states

        previous_flags = self.link_flags[port] | early_overflow | early_late
        previous_flags |= FLAG_NO_PREVIOUS if link.first else 0
        previous_crc = None if link.first else self.link_crc[port]
        link.beats = assemble_link_frame(slot_words, link.slots, link.number,
                                         previous_flags, previous_crc)
        link.flags = flags
        previous = self.links[port][-2] if len(self.links[port]) > 1 else None
        if previous is not None:
            previous.flags |= early_overflow | early_late
        link.crc = data_slot_crc(link.beats, link.slots)
        self.link_flags[port] = flags
        self.link_crc[port] = link.crc
        self.link_first[port] = False

    def tx_fifo_peak(self, port):
        events = []
        for begin, end in self.tx_held[port]:
            events += [(begin, 1), (end, -1)]
        occupancy = peak = 0
        for _, step in sorted(events):
            occupancy += step
            peak = max(peak, occupancy)
        return peak

    # receive side

    def rx_boundary(self, port, cycle):
        current = self.release_current[port]
        closing = None
        if current is not None and cycle == current.cycle + FRAME_CYCLES:
            self.release_current[port] = None
            closing = current
        if self.release_current[port] is None:
            enabled_before = self.registers.active[("rx", port)]["port_enable"]
            if self.registers.apply(("rx", port), cycle):
                if self.registers.active[("rx", port)]["port_enable"] and not enabled_before:
                    self.time_base_enable(port, ("tx", port), ("rx", port))
        active = self.registers.active[("rx", port)]
        while self.release_next[port] < len(self.frames):
            frame = self.frames[self.release_next[port]]
            release = frame.start + active["link_delay"]
            if release > cycle:
                break
            running = active["port_enable"] and self.time_base_running(port, frame)
            if release == cycle and self.release_current[port] is None and running:
                self.try_release(port, frame.number, cycle, active["rx_slots"])
            self.release_next[port] += 1

        # a frame with no release 320 cycles after it closes as not aligned
        if closing is not None and self.release_current[port] is None:
            closing.status = STATUS_ALIGN | (closing.status & STATUS_SEQUENCE)

    def release_window(self, port, lane):
        shift = self.pointer_shift.get((port, lane), 0)
        return RELEASE_FIRST + shift, self.elastic_depth - RELEASE_FULL_MARGIN + shift

    # a disabled port's framer starts at the first frame start no earlier than the COMMIT that
    # enables it, and runs on while either side of the port is enabled; the port sends and
    # receives only frames from that start on, whatever T and D
    def time_base_enable(self, port, other, group):
        if not self.registers.active[other]["port_enable"]:
            self.port_commit[port] = self.registers.view_commit[group]

    def time_base_running(self, port, frame):
        return frame.start >= self.port_commit[port]

    def try_release(self, port, frame_number, cycle, slot_mask):
        chosen = []
        for lane in range(2):
            first, last = self.release_window(port, lane)
            found = [index for index, arrival in self.marks[port][lane].items()
                     if first <= cycle - arrival <= last]
            if not found:
                return
            chosen.append(found[0])
        release = Release(frame_number, cycle, tuple(chosen))
        self.releases[port][frame_number] = release
        self.release_current[port] = release
        beats = self.merged_beats(port, chosen)
        release.number = beats[1] & 0xFFFF
        slot_list = data_slots(slot_mask)
        for index, slot in enumerate(slot_list):
            word = beats_word(beats[SLOT_BEATS * slot:SLOT_BEATS * (slot + 1)])
            self.record_write(port + 1, frame_number, index, port_write(cycle + SLOT_BEATS * slot), word)
        release.status = self.release_status(port, release, beats, slot_list)

    def merged_beats(self, port, chosen):
        lane0 = self.received[port][chosen[0]].beats
        lane1 = self.received[port][chosen[1]].beats
        return [(lane0[beat] & LANE_MASK) | (lane1[beat] & (LANE_MASK << 32))
                for beat in range(FRAME_CYCLES)]

    def release_status(self, port, release, beats, slot_list):
        status = 0
        previous = self.releases[port].get(release.frame - 1)
        if previous is not None and previous.number is not None:
            if release.number != (previous.number + 1) & 0xFFFF:
                status |= STATUS_SEQUENCE

        # a frame that is not aligned has its crc and flags unchecked
        following = []
        for lane in range(2):
            index = release.link_frames[lane]
            arrival = self.marks[port][lane][index]
            after = [later for later, mark in self.marks[port][lane].items()
                     if mark == arrival + FRAME_CYCLES]
            if not after:
                return status | STATUS_ALIGN
            following.append(after[0])
        next_beats = self.merged_beats(port, following)
        flags = (next_beats[1] >> 32) & PEER_FLAGS
        if flags:
            status |= STATUS_PEER
        crc_valid = not flags & FLAG_NO_PREVIOUS
        if crc_valid and data_slot_crc(beats, slot_list) != next_beats[2] & LANE_MASK:
            status |= STATUS_CRC
        return status

    # corner-turn memory

    def record_write(self, source, frame_number, address, timing, data):
        bank = frame_number % 2
        self.memory.setdefault((source, bank, address), {})[frame_number] = (timing, data)

    def local_writes(self):
        for frame in self.frames:
            for index, word in frame.words.get(LOCAL, {}).items():
                self.record_write(0, frame.number, index, local_write(word.arrival), word.data)

    def finish(self, cycles):
        current = self.frames[-1] if self.frames else None
        if current is not None and current.end is None:
            current.end = min(cycles, current.start + FRAME_CYCLES)
            current.cut_short = current.end < current.start + FRAME_CYCLES
        for port in range(PORTS):
            if self.link_current[port] is not None:
                self.finish_link(port, self.link_current[port])
        self.local_writes()
        for output in self.outputs:
            self.assemble_output(output)

    def assemble_output(self, output):
        frame = self.frames[output.frame]
        bad = [False] * SOURCES
        unknown = [False] * SOURCES
        for position in range(FRAME_CYCLES):
            source, _, _, address = output_position(position)
            cell = self.memory.get((source, output.frame % 2, address), {})
            write = cell.get(output.frame)
            later = cell.get(output.frame + 2)
            state = classify(output.start + position, write and write[0], later and later[0])
            output.states.append(state)
            if state == OK:
                output.words.append(write[1])
            elif state == BAD:
                output.words.append(0)
                bad[source] = True
            else:
                output.words.append(None)
                unknown[source] = True
        end = output.start + FRAME_CYCLES - 1
        bad[0] = bad[0] or LOCAL in frame.incomplete or frame.cut_short
        for port in range(PORTS):
            source = port + 1
            release = self.releases[port].get(output.frame)
            if not frame.port_enable[port] or release is None:
                bad[source] = True
                continue

            # a frame that no release follows 320 cycles later is closed as not aligned
            following = self.releases[port].get(output.frame + 1)
            if following is None or following.cycle != release.cycle + FRAME_CYCLES:
                bad[source] = True
                continue
            if release.status is None or release.status:
                bad[source] = True
            elif end < release.cycle + STATUS_CRC_BEAT:
                bad[source] = True
            elif end < release.cycle + STATUS_READ_LEAD + FRAME_CYCLES - 1:
                unknown[source] = True
        output.error = [True if bad[source] else None if unknown[source] else False
                        for source in range(SOURCES)]

    # expected pins

    def beam_cycles(self):
        for output in self.outputs:
            for position in range(FRAME_CYCLES):
                last = position == FRAME_CYCLES - 1
                error = output.error if last else [False] * SOURCES
                yield (output.start + position, position == 0, last, error,
                       output.words[position])


def weight_pipe(inputs, reset_cycles=0):
    outputs = []
    for cycle in range(len(inputs)):
        if cycle < reset_cycles + 2:
            outputs.append((0, None))
        else:
            outputs.append(inputs[cycle - 2])
    return outputs


# self-check

def sample_word(frame, time, channel):
    seed = (frame << 16) | (time << 8) | channel
    generator = random.Random(seed)
    return generator.getrandbits(256)


def peer_word(port, frame, index):
    generator = random.Random(0x10000000 | (port << 20) | (frame << 8) | index)
    return generator.getrandbits(256)


def ingest_trace(frames, first_pulse, config_by_frame):
    trace = [(0, 0, 0, 0)] * first_pulse
    trace.append((1, 0, 0, 0))
    for frame in range(frames):
        config = config_by_frame.get(frame, [])
        for position in range(FRAME_CYCLES):
            pulse = 1 if position == FRAME_CYCLES - 1 else 0
            if position < len(config):
                trace.append((pulse, 1, 1, config[position]))
            else:
                time, channel = divmod(position, CHANNELS)
                trace.append((pulse, 1, 0, sample_word(frame, time, channel)))
    return trace


def peer_frames(port, frames, frame_zero, tx_offset, latency, lane_skew):
    words = [[peer_word(port, frame, index) for index in range(WORDS_PER_FRAME)]
             for frame in range(frames)]
    stream = build_link_stream(words, reset_slot_mask())
    received = []
    for frame, beats in enumerate(stream):
        arrival = frame_zero + frame * FRAME_CYCLES + tx_offset + latency
        received.append(ReceivedFrame((arrival, arrival + lane_skew), beats))
    return received


def expected_output_word(channel_map, frame, source, time, index_in_time):
    if source == 0:
        channels = [channel for channel in range(CHANNELS) if channel_map[channel] == LOCAL]
        return sample_word(frame, time, channels[index_in_time])
    return peer_word(source - 1, frame, CHANNELS_PER_DESTINATION * time + index_in_time)


def check_crc():
    serial = link_crc.serial_bytes(link_crc.CHECK_STRING)
    table = link_crc.table_bytes(link_crc.CHECK_STRING)
    assert serial == table == link_crc.CHECK_VALUE, (hex(serial), hex(table))
    generator = random.Random(7)
    beats = [generator.getrandbits(64) for _ in range(WORDS_PER_FRAME * SLOT_BEATS)]
    values = {link_crc.serial_beats(beats), link_crc.table_beats(beats),
              link_crc.matrix_beats(beats)}
    assert len(values) == 1, values
    print(f"crc check value 0x{serial:08X}, 256-beat vector 0x{values.pop():08X}")


def block_map():
    return [LOCAL] * 16 + [port for port in range(PORTS) for _ in range(16)]


def run_scenario(name, channel_map, setup_words, local_error=False, frames=8):
    first_pulse = 9
    frame_zero = first_pulse + 1
    words = list(setup_words) + [config_word(ADDRESS_COMMIT, 0)]
    trace = ingest_trace(frames, first_pulse, {0: words})
    model = SkaraCt()
    for port in range(PORTS):
        model.receive(port, peer_frames(port, frames, frame_zero, 16, 24 + port, port % 2))
    model.run(trace, len(trace) + 2 * FRAME_CYCLES)

    # frame positions and output order
    assert [frame.start for frame in model.frames[:frames]] == \
        [frame_zero + FRAME_CYCLES * frame for frame in range(frames)]
    read_offset = model.registers.active["read"]["read_offset"]
    checked = 0
    for output in model.outputs:
        assert output.start == model.frames[output.frame].start + read_offset
        if output.frame == 0:
            assert output.error == [True] * SOURCES, output.error
            continue
        if output.frame >= frames - 1:
            continue
        expected_error = [local_error] + [False] * PORTS
        assert output.error == expected_error, (name, output.frame, output.error)
        for position, word in enumerate(output.words):
            source, time, index_in_time, _ = output_position(position)
            expected = expected_output_word(channel_map, output.frame, source, time,
                                            index_in_time)
            state = output.states[position]
            assert state == OK or (local_error and source == 0), (name, position, state)
            assert word == {OK: expected, BAD: 0, UNDEFINED: None}[state]
        checked += 1
    assert checked == frames - 2, checked

    # transmitted link frames
    for port in range(PORTS):
        channels = [channel for channel in range(CHANNELS) if channel_map[channel] == port]
        previous = None
        for link in model.links[port]:
            if 1 <= link.frame < frames:
                for index, slot in enumerate(link.slots):
                    time, index_in_time = divmod(index, CHANNELS_PER_DESTINATION)
                    word = beats_word(link.beats[SLOT_BEATS * slot:SLOT_BEATS * (slot + 1)])
                    assert word == sample_word(link.frame, time, channels[index_in_time])
            if previous is not None:
                fed = []
                for slot in previous.slots:
                    fed += previous.beats[SLOT_BEATS * slot:SLOT_BEATS * (slot + 1)]
                crc = link.beats[2] & LANE_MASK
                assert crc == link_crc.serial_beats(fed) == link_crc.matrix_beats(fed)
                if 1 <= previous.frame < frames:
                    assert (link.beats[1] >> 32) & 0xFF == 0
            previous = link
    peaks = [model.tx_fifo_peak(port) for port in range(PORTS)]
    assert max(peaks) <= TX_FIFO_WORDS

    # beamformer pins
    cycles = [entry[0] for entry in model.beam_cycles()]
    assert cycles == sorted(set(cycles))
    frame_marks = [(first, last) for _, first, last, _, _ in model.beam_cycles() if first or last]
    assert frame_marks == [(True, False), (False, True)] * len(model.outputs)
    print(f"{name}: {checked} output frames checked, R = {read_offset}, "
          f"TX FIFO peak {peaks}")
    return model


def check_windows():
    assert window_for_local_map(reset_map()) == (241, 399)
    assert window_for_local_map(block_map()) == (241, 339)
    for port in range(PORTS):
        assert window_for_port(port, 64, reset_slot_mask()) == (312 - port, 463 - port)
        assert minimum_tx_offset(reset_map(), port, reset_slot_mask()) == 12 + port
        assert minimum_tx_offset(block_map(), port, reset_slot_mask()) == 16 * port + 24
    print("windows: local 241..399 (map after reset), 241..339 (local block), "
          "port D+249-s..D+400-s")


def check_release_window():
    stream = peer_frames(0, 3, 1000, 0, 0, 0)
    skewed = peer_frames(0, 3, 1000, 0, 0, 10)
    offsets = list(range(60)) + [100, 319]
    for depth in (24, 32, 48):
        for shift in (-1, 0, 1):
            expected = list(range(7 + shift, depth - 1 + shift))
            for frames, lane_skew in ((stream, 0), (skewed, 10)):
                released = []
                for offset in offsets:
                    model = SkaraCt(depth, {(0, 0): shift, (0, 1): shift})
                    model.receive(0, frames)
                    model.try_release(0, 1, 1320 + offset, reset_slot_mask())
                    if 1 in model.releases[0]:
                        released.append(offset)
                both = [offset for offset in expected if offset - lane_skew in expected]
                assert released == both, (depth, shift, lane_skew, released)
    print("release window: offsets 7+s..ELASTIC_DEPTH-2+s at depths 24, 32, 48, s = -1, 0, 1")


def check_lane_search():
    sync = peer_frames(0, 1, 0, 0, 0, 0)[0].beats
    idle = [0] + sync[1:]

    def marked(arrivals):
        frames = [ReceivedFrame((arrival, arrival), sync if pattern else idle)
                  for arrival, pattern in arrivals]
        return sorted(frames[index].lane_arrival[0] for index in SkaraCt.lane_marks(frames, 0))

    assert marked([(0, 1), (100, 1), (320, 1), (640, 1)]) == [320, 640]
    assert marked([(0, 1), (320, 0), (400, 1), (720, 1)]) == [720]
    assert marked([(0, 1), (320, 1), (640, 0), (960, 0), (1280, 1), (1600, 1)]) == \
        [320, 640, 1600]
    print("lane search: the first pattern is kept until 320 beats later; one missing "
          "pattern is marked, the second unlocks")


def check_release_status():
    stream = peer_frames(0, 4, 1000, 0, 0, 0)

    def status(frame_number, changes=None, previous_number=None):
        frames = [ReceivedFrame(frame.lane_arrival, list(frame.beats)) for frame in stream]
        for beat, value in (changes or {}).items():
            frames[2].beats[beat] = value
        model = SkaraCt()
        model.receive(0, frames)
        if previous_number is not None:
            model.releases[0][frame_number - 1] = Release(frame_number - 1, 0, (0, 0), 0,
                                                          previous_number)
        model.try_release(0, frame_number, stream[frame_number].lane_arrival[0] + 20,
                          reset_slot_mask())
        return model.releases[0][frame_number].status

    # flags of the sync slot that follows frame 1, and frame 3 with no frame after it
    beats = stream[2].beats
    assert status(1) == 0
    assert status(1, {1: beats[1] | (0xE0 << 32)}) == 0
    assert status(1, {1: beats[1] | (FLAG_NO_PREVIOUS << 32), 2: beats[2] ^ 1}) == STATUS_PEER
    assert status(1, {2: beats[2] ^ 1}) == STATUS_CRC
    assert status(3, previous_number=7) == STATUS_ALIGN | STATUS_SEQUENCE

    # a change of D leaves the last frame at the old D without a release 320 cycles later
    words = words_from(0, [config_word(port_address(port, PORT_ENABLE), 1)
                           for port in range(PORTS)] + [config_word(ADDRESS_COMMIT, 0)])
    words[frame_cycle(2, 101)] = config_word(port_address(2, PORT_LINK_DELAY), 66)
    words[frame_cycle(2, 64 + 314)] = config_word(ADDRESS_COMMIT, 0)
    model = run_words(words)
    statuses = [model.releases[2][frame].status for frame in range(4)]
    assert statuses == [0, 0, STATUS_ALIGN, 0], statuses
    assert output_of(model, 2).error == [False, False, False, True, False]
    print("release status: flag bits 7:5 ignored, no CRC check after flag bit 4, a frame "
          "not aligned reports bit 1 and bit 3")


def check_overflow_flags():
    tx_offset = 40
    mask = [slot for slot in range(8, 72)]
    for drop, dropped_empty, other_empty in [(22, False, False), (22, True, False), (22, False, True),
                                             (22, True, True), (-10, False, False),
                                             (-10, True, True), (-1, False, False),
                                             (0, False, False)]:
        model = SkaraCt()
        model.frames = [Frame(0, 0, reset_map(), [True] * PORTS),
                        Frame(1, FRAME_CYCLES, reset_map(), [True] * PORTS)]
        start = FRAME_CYCLES + tx_offset
        previous = LinkFrame(0, tx_offset, 0, False, mask)
        link = LinkFrame(1, start, 1, False, mask)
        model.links[0] = [previous, link]
        model.frames[0].words[0] = {
            index: SentWord(0, index, tx_offset + SLOT_BEATS * mask[index] - 16, index + 1, False)
            for index in range(WORDS_PER_FRAME)}
        model.finish_link(0, previous)
        words = {}
        for index in range(WORDS_PER_FRAME):
            if index <= 16:
                enter = start + drop - 20 + index if index < 16 else start + drop
            else:
                enter = start + SLOT_BEATS * mask[index] - 10
            empty = (index == 16 and dropped_empty) or (index == 30 and other_empty)
            words[index] = SentWord(1, index, enter - TXW_LATEST, 0 if empty else index + 1, empty)
        model.frames[1].words[0] = words
        model.finish_link(0, link)
        own = FLAG_MISSING | (FLAG_INCOMPLETE if other_empty else 0)
        own |= FLAG_OVERFLOW if drop >= 0 else 0
        opening = FLAG_OVERFLOW if drop < 0 else 0
        assert link.word_states[16] == "overflow"
        assert link.flags == own, (drop, hex(link.flags))
        assert (link.beats[1] >> 32) & 0xFF == opening, (drop, hex(link.beats[1]))
        assert previous.flags == opening
    print("overflow flags: 0x0C or 0x0D after the link frame, or 0x04 or 0x05 with overflow "
          "in the sync slot that opens it")


def tx_link_model(tx_offset, mask):
    model = SkaraCt()
    model.frames = [Frame(0, 0, reset_map(), [True] * PORTS),
                    Frame(1, FRAME_CYCLES, reset_map(), [True] * PORTS)]
    link = LinkFrame(1, FRAME_CYCLES + tx_offset, 1, False, mask)
    model.links[0] = [link]
    return model, link


def check_tx_timing():
    mask = [slot for slot in range(8, 72)]
    model, link = tx_link_model(40, mask)
    slot_cycles = [link.start + SLOT_BEATS * slot for slot in mask]

    # words 0 to 15 fill the FIFO; word 16 is on txw_ in the cycle before slot 0, word 17
    # two cycles before slot 1 and word 18 in the cycle before it
    arrivals = [link.start - 40 + index for index in range(16)]
    arrivals += [slot_cycles[0] - 4, slot_cycles[1] - 5, slot_cycles[1] - 4]
    arrivals += [slot_cycles[index] - 16 for index in range(19, 62)]
    arrivals += [slot_cycles[62] - 7, slot_cycles[63] - 6]
    model.frames[1].words[0] = {index: SentWord(1, index, arrival, index + 1, False)
                                for index, arrival in enumerate(arrivals)}
    model.finish_link(0, link)
    expected = {index: "sent" for index in range(WORDS_PER_FRAME)}
    expected[17] = "overflow"
    expected[63] = "late"
    assert link.word_states == expected, link.word_states
    assert link.flags == FLAG_LATE | FLAG_MISSING | FLAG_OVERFLOW, hex(link.flags)
    assert model.tx_fifo_peak(0) == TX_FIFO_WORDS
    slot = mask[62]
    assert beats_word(link.beats[SLOT_BEATS * slot:SLOT_BEATS * (slot + 1)]) == 63
    print("TX timing: a word is on txw_ 3 cycles after its position, sent from 7 cycles ahead "
          "of its slot, late from 6, and frees its entry in the cycle before its slot")


def check_unsent_words():
    mask = [slot for slot in range(8, 72)]
    model, link = tx_link_model(40, mask)
    slot_cycles = [link.start + SLOT_BEATS * slot for slot in mask]

    # link frame 0 is not sent and 16 of its 20 words wait; word 0 of link frame 1 is on txw_
    # two cycles before its start, words 1 to 16 from the cycle before it on
    model.tx_unsent[0] = [0]
    model.frames[0].words[0] = {index: SentWord(0, index, 10 + index, index + 1, False)
                                for index in range(20)}
    arrivals = [link.start - 5 + index for index in range(17)]
    arrivals += [slot_cycles[index] - 16 for index in range(17, WORDS_PER_FRAME)]
    model.frames[1].words[0] = {index: SentWord(1, index, arrival, index + 1, False)
                                for index, arrival in enumerate(arrivals)}
    model.finish_link(0, link)
    expected = {index: "sent" for index in range(WORDS_PER_FRAME)}
    expected[0] = "overflow"
    assert link.word_states == expected, link.word_states
    assert (link.beats[1] >> 32) & 0xFF == FLAG_LATE | FLAG_OVERFLOW, hex(link.beats[1])
    assert link.flags == FLAG_MISSING, hex(link.flags)
    print("unsent link frame: its waiting words leave together and free 16 entries for a "
          "word on txw_ from F + T - 1")


def check_weight_bus():
    generator = random.Random(3)
    inputs = [(generator.getrandbits(1), generator.getrandbits(512)) for _ in range(64)]
    outputs = weight_pipe(inputs, reset_cycles=4)
    assert all(valid == 0 for valid, _ in outputs[:6])
    assert outputs[6:] == inputs[4:-2]
    print("weight bus: two cycles, valid low during reset and two cycles after")


def check_refused_writes():
    registers = Registers()
    cycle = 0

    def send(address, data):
        nonlocal cycle
        registers.write(address, data, cycle)
        cycle += 1

    for port, delay in enumerate([15, 320, 1023, 319]):
        send(port_address(port, PORT_LINK_DELAY), delay)
    assert registers.shadow["link_delay"] == [64, 64, 64, 319]
    assert registers.config_error == [1, 0]
    send(ADDRESS_ERROR_CLEAR, 1)
    assert registers.config_error == [0, 0]
    crowded = reset_map()
    crowded[5] = 0
    for word in map_words(crowded):
        send((word >> 32) & 0xFFFF, word & LANE_MASK)
    send(ADDRESS_COMMIT, 0)
    registers.apply("ingest", cycle)
    assert registers.active["ingest"]["channel_map"] == reset_map()
    assert registers.config_error == [0, 1]
    send(ADDRESS_ERROR_CLEAR, 2)
    send(ADDRESS_COMMIT, 0)
    registers.apply("ingest", cycle)
    assert registers.config_error == [0, 1]
    print("refused writes: link delay outside 16..319, map with 17 channels on port 0")


# configuration words at chosen cycles, before the first pulse or in a frame's positions

FIRST_PULSE = 700
FRAME_ZERO = FIRST_PULSE + 1
PEER_LEAD_FRAMES = 2


def frame_cycle(frame, position):
    return FRAME_ZERO + FRAME_CYCLES * frame + position


def run_words(words_at, frames=6):
    trace = ingest_trace(frames, FIRST_PULSE, {})
    for cycle, word in words_at.items():
        trace[cycle] = (trace[cycle][0], 1, 1, word)
    model = SkaraCt()
    peer_zero = FRAME_ZERO - PEER_LEAD_FRAMES * FRAME_CYCLES
    for port in range(PORTS):
        model.receive(port, peer_frames(port, frames + PEER_LEAD_FRAMES, peer_zero, 16, 24 + port,
                                        port % 2))
    return model.run(trace, len(trace) + 2 * FRAME_CYCLES)


def words_from(first_cycle, words):
    return {first_cycle + offset: word for offset, word in enumerate(words)}


def swapped_map():
    channel_map = reset_map()
    channel_map[0], channel_map[1] = channel_map[1], channel_map[0]
    return channel_map


def moved_slot_mask():
    return (reset_slot_mask() & ~(1 << 4)) | (1 << 5)


def link_of(model, port, frame):
    found = [link for link in model.links[port] if link.frame == frame]
    return found[0] if found else None


def output_of(model, frame):
    found = [output for output in model.outputs if output.frame == frame]
    return found[0] if found else None


def check_before_first_pulse():
    enables = [config_word(port_address(port, PORT_ENABLE), 1) for port in range(PORTS)]
    offsets = [config_word(port_address(port, PORT_TX_OFFSET), 16 * port + 28)
               for port in range(PORTS)]
    setup = map_words(block_map()) + enables + offsets
    setup += [config_word(ADDRESS_READ_OFFSET, 330),
              config_word(port_address(0, PORT_LINK_DELAY), 15),
              config_word(ADDRESS_ERROR_CLEAR, 1),
              config_word(port_address(1, PORT_LINK_DELAY), 320)]
    commit = config_word(ADDRESS_COMMIT, 0)

    # every word before the pulse: frame 0 runs and is delivered under the new values
    model = run_words(words_from(0, setup + [commit]))
    frame = model.frames[0]
    assert frame.start == FRAME_ZERO and frame.channel_map == block_map()
    assert frame.port_enable == [1] * PORTS
    assert model.registers.config_error == [1, 0]
    output = output_of(model, 0)
    assert output.start == FRAME_ZERO + 330 and output.error == [False] * SOURCES, output.error
    for position, word in enumerate(output.words):
        source, time, index_in_time, address = output_position(position)
        if source == 0:
            assert word == expected_output_word(block_map(), 0, source, time, index_in_time)
        else:
            assert word == peer_word(source - 1, PEER_LEAD_FRAMES, address)
    for port in range(PORTS):
        link = link_of(model, port, 0)
        assert link.start == FRAME_ZERO + 16 * port + 28 and link.first and link.flags == 0
        assert model.releases[port][0].cycle == FRAME_ZERO + 64

    # a COMMIT in the pulse cycle, in F0 and in F0 + 1
    for commit_cycle, map_frame, link_frame in ((FRAME_ZERO - 1, 0, 0), (FRAME_ZERO, 1, 0),
                                                (FRAME_ZERO + 1, 1, 1)):
        words = words_from(0, setup)
        words[commit_cycle] = commit
        model = run_words(words)
        assert [frame.channel_map == block_map() for frame in model.frames[:2]] == \
            [map_frame == 0, True], commit_cycle
        assert output_of(model, 0).start == FRAME_ZERO + 330
        for port in range(PORTS):
            assert model.links[port][0].frame == link_frame, (commit_cycle, port)
    print("before the first pulse: frame 0 runs under words sent ahead of it; a COMMIT in "
          "F0 - 1 applies the ingest group at F0, and one in F0 + 1 starts the ports at F1")


def check_cutoffs():
    base = words_from(0, [config_word(port_address(port, PORT_ENABLE), 1) for port in range(PORTS)]
                      + [config_word(ADDRESS_COMMIT, 0)])
    commit = config_word(ADDRESS_COMMIT, 0)
    map_word = map_words(swapped_map())[0]
    tx_word = slot_table_words(1, PORT_TX_SLOTS, moved_slot_mask())[0]
    rx_word = config_word(port_address(2, PORT_LINK_DELAY), 66)
    read_word = config_word(ADDRESS_READ_OFFSET, 330)

    # last cycle of each group's COMMIT in frame 2 (T = 16, D = 64, R = 320), and the next one
    cases = [
        ("ingest", map_word, frame_cycle(3, -1)),
        ("read", read_word, frame_cycle(2, 320 + 307)),
        ("tx", tx_word, frame_cycle(2, 16 + 312)),
        ("rx", rx_word, frame_cycle(2, 64 + 314)),
    ]

    def first_new(model, group):
        for frame in range(2, 6):
            if group == "ingest" and model.frames[frame].channel_map == swapped_map():
                return frame
            if group == "read" and output_of(model, frame).start == model.frames[frame].start + 330:
                return frame
            if group == "tx" and link_of(model, 1, frame).slots == data_slots(moved_slot_mask()):
                return frame
            if group == "rx" and model.releases[2][frame].cycle == model.frames[frame].start + 66:
                return frame
        return None

    for group, word, last in cases:
        for late in (0, 1):
            words = dict(base)
            words[frame_cycle(2, 100)] = word
            words[last + late] = commit
            assert first_new(run_words(words), group) == 3 + late, (group, late)

    # register writes after a COMMIT that the group holds pending, at the write's last cycle and
    # one later; output frame 1 ends at F2 + 319, so the read group's COMMIT comes after it
    for group, word, last in cases:
        for late in (0, 1):
            words = dict(base)
            words[frame_cycle(2, 330 if group == "read" else 100)] = commit
            words[last - (group in ("ingest", "read")) + late] = word
            assert first_new(run_words(words), group) == (None if late else 3), (group, late)
    print("cut-offs: COMMIT no later than F - 1, F + R + 307, F + T + 312, F + D + 314; "
          "register writes one cycle earlier for ingest and read")


# a COMMIT to groups with no frame in progress, in the last cycle that frame 0 takes, the first
# and last cycles in which frame 0 is lost, and the first in which it keeps the old value

IDLE_NEW, IDLE_LOST_FIRST, IDLE_LOST_LAST, IDLE_OLD = range(4)
IDLE_TX_COMMIT = 20
IDLE_RX_COMMIT = 58


def idle_values(case, commit, lead, step):
    if case == IDLE_NEW:
        return commit + lead + step, commit + lead
    if case == IDLE_LOST_FIRST:
        return commit + lead - 1 + step, commit + lead - 1
    if case == IDLE_LOST_LAST:
        return commit + lead, commit + lead - step
    return commit + lead - 1, commit + lead - 1 - step


def idle_starts(case, old, new):
    starts = [frame_cycle(frame, new) for frame in range(3)]
    if case in (IDLE_LOST_FIRST, IDLE_LOST_LAST):
        starts[0] = None
    elif case == IDLE_OLD:
        starts[0], starts[1] = frame_cycle(0, old), None
    return starts


def check_idle_apply():
    read_old, read_new = 390, 340
    lead = COMMIT_LEAD["read"]
    read_commits = [read_new - lead, read_new - lead + 1, read_old - lead, read_old - lead + 1]
    commit = config_word(ADDRESS_COMMIT, 0)
    for epoch, read_commit in enumerate(read_commits):
        tx_case = [(port + epoch) % 4 for port in range(PORTS)]
        rx_case = [(epoch + 7 - port) % 4 for port in range(PORTS)]
        tx = [idle_values(tx_case[port], IDLE_TX_COMMIT, COMMIT_LEAD["tx"], 10) for port in range(PORTS)]
        rx = [idle_values(rx_case[port], IDLE_RX_COMMIT, COMMIT_LEAD["rx"], 4) for port in range(PORTS)]
        setup = [config_word(port_address(port, PORT_ENABLE), 1) for port in range(PORTS)]
        setup.append(config_word(ADDRESS_READ_OFFSET, read_old))
        for port in range(PORTS):
            setup += [config_word(port_address(port, PORT_TX_OFFSET), tx[port][0]),
                      config_word(port_address(port, PORT_LINK_DELAY), rx[port][0])]
        setup.append(commit)
        setup += [config_word(port_address(port, PORT_TX_OFFSET), tx[port][1]) for port in range(PORTS)]
        words = words_from(0, setup)
        words[frame_cycle(0, IDLE_TX_COMMIT)] = commit
        words.update(words_from(frame_cycle(0, 30), [config_word(port_address(port, PORT_LINK_DELAY),
                                                                 rx[port][1]) for port in range(PORTS)]))
        words[frame_cycle(0, IDLE_RX_COMMIT)] = commit
        words[frame_cycle(0, 60)] = config_word(ADDRESS_READ_OFFSET, read_new)
        words[frame_cycle(0, read_commit)] = commit
        model = run_words(words)

        # output frames, and the port sources that they carry
        starts = idle_starts(epoch, read_old, read_new)
        outputs = [output_of(model, frame) for frame in range(3)]
        assert [output and output.start for output in outputs] == starts, (epoch, starts)
        for port in range(PORTS):
            released = idle_starts(rx_case[port], *rx[port])
            cycles = [model.releases[port][frame].cycle if frame in model.releases[port] else None
                      for frame in range(3)]
            assert cycles == released, (epoch, port, cycles, released)
            for frame, output in enumerate(outputs):
                if output is not None:
                    flagged = released[frame] is None or (frame == 0 and rx_case[port] == IDLE_OLD)
                    assert output.error[port + 1] == flagged, (epoch, port, frame, output.error)

            # link frames, and the late and overflow flags of the unsent frame's 64 words in the
            # sync slot of the next one
            sent = idle_starts(tx_case[port], *tx[port])
            links = [link_of(model, port, frame) for frame in range(3)]
            assert [link and link.start for link in links] == sent, (epoch, port, sent)
            after = 1 if sent[0] is None else 2 if sent[1] is None else None
            for frame in [frame for frame in range(1, 3) if links[frame] is not None]:
                opening = (links[frame].beats[1] >> 32) & 0xFF
                late = FLAG_LATE | FLAG_OVERFLOW if frame == after else 0
                assert opening & (FLAG_LATE | FLAG_OVERFLOW) == late, (epoch, port, frame, hex(opening))
    print("idle groups: frame 0 under the new value with the COMMIT no later than its new start "
          "minus 13 (read), 8 (TX) or 6 (RX), lost up to its old start minus the same lead, "
          "then under the old value")


def check_enable_start():
    setup = [config_word(port_address(port, PORT_TX_OFFSET), 400) for port in range(PORTS)]
    setup.append(config_word(ADDRESS_COMMIT, 0))
    enables = [config_word(port_address(port, PORT_ENABLE), 1) for port in range(PORTS)]

    # with T past one frame, a COMMIT in F1 starts the ports at F1 and one in F1 + 1 at F2
    for commit_cycle, first in ((frame_cycle(1, 0), 1), (frame_cycle(1, 1), 2)):
        words = words_from(0, setup)
        words.update(words_from(frame_cycle(0, 100), enables))
        words[commit_cycle] = config_word(ADDRESS_COMMIT, 0)
        model = run_words(words)
        for port in range(PORTS):
            link = model.links[port][0]
            assert (link.frame, link.start, link.number, link.first) == \
                (first, frame_cycle(first, 400), 0, True), (commit_cycle, port, link.frame)
            opening = (link.beats[1] >> 32) & 0xFF
            assert opening & (FLAG_NO_PREVIOUS | FLAG_LATE) == FLAG_NO_PREVIOUS, hex(opening)
            assert min(model.releases[port]) == first, (commit_cycle, port)
        if first == 1:
            assert all(set(model.links[port][0].word_states.values()) == {"missing"}
                       for port in range(PORTS))
    print("enable: the first link frame and received frame are those of the framer's first "
          "frame start, with T = 400")


def self_check():
    check_crc()
    check_windows()
    check_release_window()
    check_lane_search()
    check_release_status()
    check_overflow_flags()
    check_tx_timing()
    check_unsent_words()
    check_weight_bus()
    check_refused_writes()
    check_before_first_pulse()
    check_cutoffs()
    check_idle_apply()
    check_enable_start()
    enables = [config_word(port_address(port, PORT_ENABLE), 1) for port in range(PORTS)]
    run_scenario("map after reset", reset_map(), enables)
    setup = map_words(block_map()) + enables
    setup += slot_table_words(0, PORT_TX_SLOTS, reset_slot_mask())
    setup += slot_table_words(0, PORT_RX_SLOTS, reset_slot_mask())
    for port in range(PORTS):
        setup.append(config_word(port_address(port, PORT_TX_OFFSET), 16 * port + 28))
    run_scenario("block map", block_map(), setup)
    setup.append(config_word(ADDRESS_READ_OFFSET, 380))
    run_scenario("block map, R above the window", block_map(), setup, local_error=True)
    print("MODEL CHECK PASS")


def main(arguments):
    parser = argparse.ArgumentParser(prog="skara_ct_model.py")
    parser.add_argument("--check", action="store_true", help="run the self-check")
    options = parser.parse_args(arguments)
    if options.check:
        self_check()
        return 0
    parser.print_help()
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
