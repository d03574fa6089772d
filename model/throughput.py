#!/usr/bin/env python3
# Sustained workload schedule model

import argparse
import sys
from collections import deque
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import fft_model as fm  # noqa: E402

SLOT_CYCLES = 64
STAGE5_LATENCY = 30
NETWORK_LATENCY = 24
NETWORK_PACKETS = 24
FIFO_DEPTH = 8
ENGINE_BUFFER = 3
FREED_LATENCY = 2
LANDED_SETTLE = 12
PENCILS_PER_STREAM = 4
LOOP = 6
DATA_VCS = 3
LIMIT = 1700

# The workload's maps by pass entry: every second boundary spreads each
# slot over all slots
PENCIL_MAP = (0x011F, 0x00E0)
SPREAD_MAP = (0x01E3, 0x001C)
FOLD_MAP = (0x01F8, 0x0007)
WORKLOAD_MAPS = [PENCIL_MAP, SPREAD_MAP, PENCIL_MAP, FOLD_MAP, PENCIL_MAP, SPREAD_MAP]


def next_tag(tag):
    return (tag + 1) % LOOP


def vc_of(tag):
    return tag % DATA_VCS


class Stream:
    def __init__(self, name, first_slot):
        self.name = name
        self.first_slot = first_slot
        self.tag = 0
        self.pencil = 0
        self.flight = None

    def next_slot(self):
        return 2 * self.pencil + self.first_slot


class Schedule:
    """Cycle-level model of one node whose network returns every packet to itself."""

    def __init__(self, maps, passes, free_order=False, send_gap=0, settle=LANDED_SETTLE):
        self.maps = maps
        self.passes = passes
        self.free_order = free_order
        self.send_gap = send_gap
        self.settle = settle
        self.order = fm.result_order()
        self.now = 0

        # Pass control and engines
        self.slot_number = 0
        self.next_slot_start = 0
        self.streams = [Stream("X", 0), Stream("Y", 1)]
        self.order_tag = 0
        self.order_slot = 0
        self.pass_starts = []
        self.stream_starts = {"X": [], "Y": []}
        self.hold_cycles = 0
        self.restarts = 0
        self.landing_holds = []
        self.skipped_slots = []
        self.landing_margins = []
        self.stage5 = []
        self.freed_events = []

        # Landing record of each slot: the base tag, whose pencil still holds
        # its home pair, and the masks of the base pass and the pass after it
        self.base = [0] * fm.SLOTS
        self.masks = {(0, slot): [0xFFFF] * fm.ENGINES for slot in range(fm.SLOTS)}
        self.landed_at = {(0, slot): -self.settle - 1 for slot in range(fm.SLOTS)}

        # Output path
        self.link_free_at = 0
        self.producing = False
        self.link_idle = []
        self.staging = deque()
        self.staging_rows = 0
        self.staging_peak = 0
        self.quarter_rows = [0] * 4
        self.quarter_tag = [None] * 4
        self.map_copy = [None, None]
        self.map_misses = []
        self.quarter_copy_reads = 0
        self.packets_sent = 0
        self.output_credits = [3 * NETWORK_PACKETS] * DATA_VCS
        self.credit_stalls = 0

        # Network and receive path
        self.network = [deque() for _ in range(DATA_VCS)]
        self.network_peak = [0] * DATA_VCS
        self.credits = [FIFO_DEPTH] * DATA_VCS
        self.credit_returns = deque()
        self.fifos = [deque() for _ in range(DATA_VCS)]
        self.arrivals = deque()
        self.current = None
        self.last_vc = DATA_VCS - 1
        self.last_network_vc = DATA_VCS - 1
        self.buffers = [deque() for _ in range(fm.ENGINES)]
        self.buffer_next_write = [0] * fm.ENGINES
        self.buffer_stall_cycles = 0
        self.input_idle = 0
        self.waits = 0

    # Landing map

    def destination(self, tag, slot, k):
        kmask, smask = self.maps[tag]
        address = fm.landing_address(0, kmask, smask, k, slot)
        _, engine, landing_slot, point = fm.split_landing(address)
        return next_tag(tag), engine, landing_slot, point

    # Pass control

    def pencil_landed(self, tag, slot):
        time = self.landed_at.get((tag, slot))
        return self.base[slot] == tag and time is not None and time + self.settle < self.now

    def busy(self):
        return any(stream.flight is not None for stream in self.streams)

    def in_order(self, stream):
        if self.free_order:
            return True
        return (stream.tag, stream.next_slot()) == (self.order_tag, self.order_slot)

    def quarter_pending(self, number):
        for stream in self.streams:
            if stream.flight is not None and number - stream.flight[2] == 5:
                return self.quarter_rows[stream.flight[1] % 4] > 0
        return False

    def start_pencil(self, stream, number):
        slot = stream.next_slot()
        stream.flight = (stream.tag, slot, number)
        self.landing_margins.append((self.now, self.now - self.landed_at[(stream.tag, slot)]))
        if slot == 0:
            self.pass_starts.append(self.now)
            self.map_copy[stream.tag & 1] = stream.tag
        if stream.pencil == 0:
            self.stream_starts[stream.name].append(self.now)

        # The slot is freed when stage 4 has read its home pair
        self.freed_events.append((self.now + 5 * SLOT_CYCLES + FREED_LATENCY, stream.tag, slot))

        stream.pencil += 1
        if stream.pencil == PENCILS_PER_STREAM:
            stream.pencil = 0
            stream.tag = next_tag(stream.tag)
        self.order_slot += 1
        if self.order_slot == fm.SLOTS:
            self.order_slot = 0
            self.order_tag = next_tag(self.order_tag)

    def try_slot_start(self):
        number = self.slot_number
        for stream in self.streams:
            if stream.flight is not None and number - stream.flight[2] >= 6:
                stream.flight = None

        # Restart the slot count of idle engines at X's turn when X is next in order
        x_stream = self.streams[0]
        if not self.busy() and number % 6 != 0 and self.in_order(x_stream):
            number += 6 - number % 6
            self.slot_number = number
            self.restarts += 1

        # Hold only for a pencil that is next in order, when nothing is in flight
        starting = [stream for stream in self.streams if number % 6 == stream.first_slot]
        for stream in starting:
            landed = self.pencil_landed(stream.tag, stream.next_slot())
            if self.in_order(stream) and not landed and not self.busy():
                self.landing_holds.append(self.now)
                return False
        if self.quarter_pending(number):
            return False

        for stream in starting:
            slot = stream.next_slot()
            if not self.in_order(stream):
                self.skipped_slots.append((self.now, stream.name, stream.tag, slot, "waits for the other stream"))
            elif not self.pencil_landed(stream.tag, slot):
                self.skipped_slots.append((self.now, stream.name, stream.tag, slot, "not landed"))
            else:
                self.start_pencil(stream, number)

        for stream in self.streams:
            if stream.flight is not None and number - stream.flight[2] == 5:
                tag, slot, _ = stream.flight
                self.stage5.append((self.now + STAGE5_LATENCY, tag, slot))
        return True

    def pass_control(self):
        if self.now < self.next_slot_start:
            return
        if self.try_slot_start():
            self.slot_number += 1
            self.next_slot_start = self.now + SLOT_CYCLES
        else:
            self.hold_cycles += 2
            self.next_slot_start = self.now + 2

    def free_slots(self):
        while self.freed_events and self.freed_events[0][0] <= self.now:
            _, tag, slot = self.freed_events.pop(0)
            assert self.base[slot] == tag
            self.base[slot] = next_tag(tag)
            del self.landed_at[(tag, slot)]
            del self.masks[(tag, slot)]

    # Output path

    def produced_packet(self):
        for start, tag, slot in self.stage5:
            cycle = self.now - start
            if 0 <= cycle < SLOT_CYCLES:
                return tag, slot, self.order[cycle]
        return None

    def can_send(self, packet):
        return self.output_credits[vc_of(next_tag(packet[0]))] >= 3

    def send(self, packet):
        vc = vc_of(next_tag(packet[0]))
        self.output_credits[vc] -= 3
        self.link_free_at = self.now + 3
        self.packets_sent += 1
        for offset in range(3):
            self.network[vc].append((self.now + offset + NETWORK_LATENCY, packet, offset))
        self.network_peak[vc] = max(self.network_peak[vc], len(self.network[vc]) // 3)

    def output_path(self):
        packet = self.produced_packet()

        # Lose send_gap link cycles when a stage 5 window ends
        if self.producing and packet is None:
            self.link_free_at = max(self.link_free_at, self.now) + self.send_gap
        self.producing = packet is not None
        link_free = self.now >= self.link_free_at

        # Headers come from the map copy of the tag's parity
        if packet is not None and self.map_copy[packet[0] & 1] != packet[0]:
            self.map_misses.append((self.now, packet[0], "map copy of its tag parity belongs to another pass"))

        if packet is not None:
            if link_free and self.can_send(packet):
                self.send(packet)
                return
            quarter = packet[1] % 4
            if self.quarter_rows[quarter] == 0:
                self.quarter_tag[quarter] = packet[0]
            assert self.quarter_tag[quarter] == packet[0], f"staging quarter {quarter} holds two passes"
            self.staging.append(packet)
            self.quarter_rows[quarter] += 1
            self.staging_rows += 1
            self.staging_peak = max(self.staging_peak, self.staging_rows)
            return

        # Count staged packets whose parity copy a later pass has replaced
        if link_free and self.staging and self.can_send(self.staging[0]):
            staged = self.staging.popleft()
            if self.map_copy[staged[0] & 1] != staged[0]:
                self.quarter_copy_reads += 1
            self.quarter_rows[staged[1] % 4] -= 1
            self.staging_rows -= 1
            self.send(staged)
        elif link_free and self.staging:
            self.credit_stalls += 1
        elif link_free:
            self.link_idle.append(self.now)

    def order_staging(self):
        # Staging is read quarter by quarter in ascending k, not in the order written
        if len(self.staging) < 2:
            return
        quarters = []
        for packet in self.staging:
            if not quarters or quarters[-1][0] != packet[1]:
                quarters.append((packet[1], []))
            quarters[-1][1].append(packet)
        ordered = []
        for _, packets in quarters:
            ordered += sorted(packets, key=lambda packet: packet[2])
        self.staging = deque(ordered)

    # Network and receive path

    def network_deliver(self):
        while self.credit_returns and self.credit_returns[0][0] <= self.now:
            _, vc = self.credit_returns.popleft()
            self.credits[vc] += 1

        # The input link takes one flit a cycle from the VCs in turn. A flit
        # that leaves the router's buffer returns its credit to the output.
        for step in range(1, DATA_VCS + 1):
            vc = (self.last_network_vc + step) % DATA_VCS
            if not self.network[vc] or self.network[vc][0][0] > self.now or self.credits[vc] == 0:
                continue
            _, packet, offset = self.network[vc].popleft()
            self.credits[vc] -= 1
            self.output_credits[vc] += 1
            self.arrivals.append((self.now + 1, vc, packet, offset))
            self.last_network_vc = vc
            return
        if any(queue and queue[0][0] <= self.now for queue in self.network):
            self.input_idle += 1

    def decide(self, tag, slot):
        base = self.base[slot]
        if tag in (base, next_tag(base)):
            return "land"
        if tag == next_tag(next_tag(base)):
            return "wait"
        raise AssertionError(f"fragment with tag {tag} for slot {slot} is out of range of base {base}")

    def receive(self):
        while self.arrivals and self.arrivals[0][0] <= self.now:
            _, vc, packet, offset = self.arrivals.popleft()
            self.fifos[vc].append((packet, offset))
            assert len(self.fifos[vc]) <= FIFO_DEPTH

        if self.current is None:
            for step in range(1, DATA_VCS + 1):
                vc = (self.last_vc + step) % DATA_VCS
                if not self.fifos[vc]:
                    continue
                packet, offset = self.fifos[vc][0]
                assert offset == 0
                tag, engine, slot, point = self.destination(*packet)
                if self.decide(tag, slot) == "wait":
                    self.waits += 1
                    continue
                self.pop(vc)
                self.current = (vc, tag, engine, slot, point, 1)
                self.last_vc = vc
                return
            return

        vc, tag, engine, slot, point, taken = self.current
        if not self.fifos[vc]:
            return
        if len(self.buffers[engine]) >= ENGINE_BUFFER:
            self.buffer_stall_cycles += 1
            return
        self.pop(vc)
        last = taken == 2
        self.buffers[engine].append((self.now + 1, tag, slot, point, last))
        self.current = None if last else (vc, tag, engine, slot, point, 2)

    def pop(self, vc):
        self.fifos[vc].popleft()
        self.credit_returns.append((self.now + 2, vc))

    def land(self):
        # The mask bit is set with the second write, and the pencil counts as
        # landed only when the engine has surely performed it
        for engine in range(fm.ENGINES):
            buffer = self.buffers[engine]
            if not buffer or buffer[0][0] > self.now or self.now < self.buffer_next_write[engine]:
                continue
            _, tag, slot, point, last = buffer.popleft()
            self.buffer_next_write[engine] = self.now + 2
            if not last:
                continue
            assert tag in (self.base[slot], next_tag(self.base[slot]))
            masks = self.masks.setdefault((tag, slot), [0] * fm.ENGINES)
            bit = 1 << point // 4
            assert not masks[engine] & bit
            masks[engine] |= bit
            if all(mask == 0xFFFF for mask in masks):
                self.landed_at[(tag, slot)] = self.now

    # Run

    def step(self):
        self.free_slots()
        self.pass_control()
        self.output_path()
        self.order_staging()
        self.network_deliver()
        self.receive()
        self.land()
        self.stage5 = [entry for entry in self.stage5 if self.now - entry[0] < SLOT_CYCLES]
        self.now += 1

    def run(self, progress=True):
        reported = 0
        while min(len(starts) for starts in self.stream_starts.values()) < self.passes:
            self.step()
            if progress and len(self.pass_starts) > reported:
                reported = len(self.pass_starts)
                queued = sum(len(queue) for queue in self.network) // 3
                print(f"cycle {self.now:6d}: pass {reported - 1} (tag {(reported - 1) % LOOP}) starts, "
                      f"{self.staging_rows} rows in staging, {queued} packets in the network, "
                      f"{self.hold_cycles} hold cycles so far")
            if self.now > 4000 * self.passes:
                raise RuntimeError("the schedule stopped making progress")


def intervals(starts):
    return [later - earlier for earlier, later in zip(starts, starts[1:])]


def main():
    parser = argparse.ArgumentParser(description="Steady-state dimension time of the sustained workload.")
    parser.add_argument("--passes", type=int, default=48)
    parser.add_argument("--uniform", action="store_true",
                        help="use the map of --kmask and --smask at every boundary instead of the workload's maps")
    parser.add_argument("--spread-only", action="store_true",
                        help="use the spread map at every odd entry, where the workload has the fold map at entry 3")
    parser.add_argument("--kmask", type=lambda text: int(text, 0), default=fm.LOOPBACK_KMASK)
    parser.add_argument("--smask", type=lambda text: int(text, 0), default=fm.LOOPBACK_SMASK)
    parser.add_argument("--free-order", action="store_true",
                        help="let each stream start its pencils on its own, as before the pencil order rule")
    parser.add_argument("--send-gap", type=int, default=0,
                        help="link cycles lost after each window of stage 5 results")
    parser.add_argument("--settle", type=int, default=LANDED_SETTLE,
                        help="cycles after a pencil's last mask bit before it counts as landed")
    arguments = parser.parse_args()

    maps = [(arguments.kmask, arguments.smask)] * LOOP if arguments.uniform else list(WORKLOAD_MAPS)
    if arguments.spread_only:
        maps[3] = SPREAD_MAP
    schedule = Schedule(maps, arguments.passes, arguments.free_order, arguments.send_gap, arguments.settle)
    schedule.run()

    # Steady state is the second half of the run
    half = arguments.passes // 2
    steady_from = schedule.pass_starts[half - 1]
    steady_until = schedule.pass_starts[arguments.passes - 1]
    pass_intervals = intervals(schedule.pass_starts[:arguments.passes])
    steady = pass_intervals[half - 1:]
    mean = (steady_until - steady_from) / (arguments.passes - half)
    worst = max(steady)

    print("maps by pass entry: " + ", ".join(f"0x{kmask:04x}/0x{smask:04x}" for kmask, smask in maps))
    print("pencil order " + ("free per stream" if arguments.free_order else "strict by pass and slot")
          + f"; {arguments.send_gap} link cycles lost per window; landed {arguments.settle} cycles"
          " after the last mask bit")
    print(f"pass start intervals: {pass_intervals}")
    for entry in range(LOOP):
        after = sorted({interval for index, interval in enumerate(steady, start=half - 1) if index % LOOP == entry})
        print(f"  steady intervals from a pass of entry {entry} to the next: {after}")
    for name, starts in schedule.stream_starts.items():
        print(f"stream {name} first-pencil intervals over passes {half} to {arguments.passes - 1}: "
              f"{sorted(set(intervals(starts[half - 1:arguments.passes])))}")
    print(f"slot start holds: {schedule.hold_cycles} cycles, {len(schedule.landing_holds)} of them for landing;"
          f" stream slots without a pencil: {len(schedule.skipped_slots)}; restarts of idle engines:"
          f" {schedule.restarts}")
    for time, stream, tag, slot, reason in schedule.skipped_slots[:6]:
        print(f"  cycle {time}: stream {stream} ran without a pencil, pencil {slot} of pass tag {tag} {reason}")
    margins = [margin for time, margin in schedule.landing_margins if steady_from <= time <= steady_until]
    print(f"landing margin in steady state: pencils landed {min(margins)} to {max(margins)} cycles"
          " before they started")
    idle = [time for time in schedule.link_idle if steady_from <= time < steady_until]
    print(f"output link idle in steady state: {len(idle)} cycles; staged packets held for credits:"
          f" {schedule.credit_stalls} cycles")
    print(f"receive stalls on a full landing buffer: {schedule.buffer_stall_cycles} cycles;"
          f" cycles in which a fragment two passes ahead waited at a VC head: {schedule.waits}")
    print(f"input link idle with flits waiting in the network: {schedule.input_idle} cycles")
    print(f"network buffer peak by VC: {schedule.network_peak} packets of {NETWORK_PACKETS}")
    print(f"staging peak: {schedule.staging_peak} rows")
    print(f"headers built from another pass's map: {len(schedule.map_misses)}")
    for time, tag, reason in schedule.map_misses[:3]:
        print(f"  cycle {time}: pass tag {tag}, {reason}")
    print(f"staged packets sent after a later pass replaced their parity's map copy: {schedule.quarter_copy_reads}")
    print(f"mean interval over passes {half} to {arguments.passes - 1}: {mean:.1f}")
    print(f"FIGURE dimension_cycles {round(mean)}")
    print(f"FIGURE dimension_cycles_worst {worst}")

    # Hold every interval to the limit, or with the workload's maps every two
    # intervals, which repeat, as the testbench does
    failed = False
    period = 1 if arguments.uniform else 2
    starts = schedule.pass_starts[half - 1:arguments.passes]
    for index in range(period, len(starts), period):
        window = starts[index] - starts[index - period]
        if window > LIMIT * period:
            print(f"FAIL: passes {half - 1 + index - period} to {half - 1 + index} took {window} cycles,"
                  f" over the limit of {LIMIT} a pass")
            failed = True
    if schedule.map_misses:
        print("FAIL: some packets were built from the map of another pass")
        failed = True
    if failed:
        return 1
    print(f"PASS: the steady state is within the limit of {LIMIT} a pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
