#!/usr/bin/env python3
# Sustained workload schedule model

import argparse
import sys
from collections import deque
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import fft_model as fm  # noqa: E402

LIMIT = 1700
LOOP = 6
DATA_VCS = 3
SLOT_CYCLES = 64

# Engine timing in cycles from the cycle in which pass control starts a
# slot, as the RTL's registers give it
ENGINE_DELAY = 3
WRITE_LATENCY = 8
RESULT_DELAY = 14
IDLE_AFTER = 78
FREED_DELAY = 69

# Landing
ENGINE_BUFFER = 3
LANDED_DELAY = 2
LAND_WAIT_LIMIT = 10

# Link and network
OUTPUT_CREDITS = 8
CREDIT_RETURN = 3
NETWORK_LATENCY = 24
NETWORK_PACKETS = 24
FIFO_DEPTH = 8
FIFO_DELAY = 2
INPUT_CREDIT_RETURN = 2

# Maps by pass entry
PENCIL_MAP = (0x011F, 0x00E0)
SPREAD_MAP = (0x01E6, 0x0019)

# The bad map takes engine bit 1 from s[2] and bit 0 from k[0], so a
# window's packets land in two engines only, each taking runs of 32 results
# in production order and of four in staging order, and landing limits the
# link
BAD_MAP = (0x00E7, 0x0118)


def workloads(spread):
    return {
        "sustained": [PENCIL_MAP, spread] * (LOOP // 2),
        "pencil": [PENCIL_MAP] * LOOP,
        "spread": [spread] * LOOP,
    }


# Staging read order of a window's quarters by step: k[4:0] ascending and
# k before k + 32, or the former order of k ascending
READ_ORDERS = {
    "pairs": [step >> 1 | (step & 1) << 5 for step in range(SLOT_CYCLES)],
    "ascending": list(range(SLOT_CYCLES)),
}


def vc_of(ordinal):
    return ordinal % LOOP % DATA_VCS


def home_pair(ordinal, slot):
    return (ordinal + slot) % 2


class Pencil:
    def __init__(self, ordinal, slot, stream):
        self.ordinal = ordinal
        self.slot = slot
        self.stream = stream
        self.stage = 0
        self.idle_from = None


class Schedule:
    """One node whose network returns every packet to the node itself."""

    def __init__(self, maps, passes, settle=LANDED_DELAY, send_gap=0, result_delay=RESULT_DELAY,
                 read_order="pairs"):
        self.maps = maps
        self.read_sequence = READ_ORDERS[read_order]
        self.passes = passes
        self.settle = settle
        self.send_gap = send_gap
        self.result_delay = result_delay
        self.idle_after = IDLE_AFTER + result_delay - RESULT_DELAY
        self.order = fm.result_order()
        self.now = 0

        # Pass control
        self.due = 0
        self.slot_phase = 0
        self.order_ordinal = 0
        self.order_slot = 0
        self.streams = {"X": None, "Y": None}
        self.finished = []
        self.pass_starts = []
        self.landing_hold_cycles = 0
        self.staging_hold_cycles = 0
        self.restarts = 0
        self.skipped = []
        self.landing_margins = []
        self.stage5 = []
        self.freed_events = []
        self.accesses = []

        # Landing records: the base pass of each slot, the arrival masks of
        # every pass by slot and engine, and when each pencil counts as landed
        self.base = [0] * fm.SLOTS
        self.masks = {}
        self.landed_at = {(0, slot): -self.settle for slot in range(fm.SLOTS)}
        self.first_read = {}
        self.last_write = {}
        self.late_writes = []
        self.copy_clashes = []

        # Output path and staging
        self.link_free_at = 0
        self.producing = False
        self.output_credits = [OUTPUT_CREDITS] * DATA_VCS
        self.output_credit_returns = deque()
        self.pending = {}
        self.quarter_used = [False] * 4
        self.quarter_pass = [None] * 4
        self.quarter_count = [0] * 4
        self.quarter_high = [False] * 4
        self.expect = [None] * 4
        self.expect_pencil = None
        self.walking = False
        self.read_window = 0
        self.read_half = 0
        self.read_step = 0
        self.walk_even = False
        self.walk_odd = False
        self.fetched = None
        self.held = None
        self.staging_peak = 0
        self.staging_at_start = []
        self.link_idle = 0
        self.credit_stalls = 0

        # Network
        self.network = [deque() for _ in range(DATA_VCS)]
        self.network_flits = [0] * DATA_VCS
        self.network_owed = [0] * DATA_VCS
        self.network_peak = [0] * DATA_VCS
        self.router_credits = [FIFO_DEPTH] * DATA_VCS
        self.router_credit_returns = deque()
        self.router_turn = DATA_VCS - 1
        self.input_idle = 0

        # Receive path: per VC a FIFO and a held packet, per engine a buffer
        # of payload flits and the engine's landing register
        self.fifos = [deque() for _ in range(DATA_VCS)]
        self.held_state = ["none"] * DATA_VCS
        self.header = [None] * DATA_VCS
        self.verdict = [None] * DATA_VCS
        self.steer_turn = DATA_VCS - 1
        self.buffers = [deque() for _ in range(fm.ENGINES)]
        self.land_ready = [True] * fm.ENGINES
        self.land_spaced = [False] * fm.ENGINES
        self.land_register = [None] * fm.ENGINES
        self.land_wait = [0] * fm.ENGINES
        self.land_wait_peak = 0
        self.land_blocked_cycles = 0
        self.buffer_full_cycles = 0
        self.wait_cycles = 0

    # Landing map

    def destination(self, packet):
        ordinal, slot, k = packet
        kmask, smask = self.maps[ordinal % LOOP]
        _, engine, landing_slot, point = fm.split_landing(fm.landing_address(0, kmask, smask, k, slot))
        return ordinal + 1, engine, landing_slot, point

    # Engines

    def busy(self):
        pencils = [pencil for pencil in self.streams.values() if pencil is not None] + self.finished
        return any(pencil.idle_from is None or self.now < pencil.idle_from for pencil in pencils)

    def pair_busy(self, pair, cycle):
        for access_pair, first, last, anchor, parity in self.accesses:
            if access_pair == pair and first <= cycle < last and (cycle - anchor) % 2 == parity:
                return True
        return False

    def record_accesses(self, pencil, go):
        # Stages 0, 2 and 4 read the home pair, 1 and 3 write it a latency later
        if pencil.stage > 4:
            return
        anchor = go + ENGINE_DELAY
        first = anchor + (WRITE_LATENCY if pencil.stage % 2 else 0)
        self.accesses.append((home_pair(pencil.ordinal, pencil.slot), first, first + SLOT_CYCLES, anchor,
                              pencil.stage % 2))

    # Pass control

    def landed(self, ordinal, slot):
        time = self.landed_at.get((ordinal, slot))
        return self.base[slot] == ordinal and time is not None and time <= self.now

    def quarter_in_use(self, name):
        pencil = self.streams[name]
        return pencil is not None and self.quarter_used[pencil.slot % 4]

    def pass_control(self):
        if self.now < self.due:
            return
        busy = self.busy()
        x_turn = self.order_slot % 2 == 0
        ready = self.landed(self.order_ordinal, self.order_slot)

        # Restart idle engines at X's turn when X is next in order
        restart = not busy and x_turn and self.slot_phase != 0
        phase = 0 if restart else self.slot_phase

        # Hold for landing only with nothing in flight, and for a staging
        # quarter that the coming stage 5 slot still finds in use
        landing_hold = not ready and not busy and ((phase == 0 and x_turn) or (phase == 1 and not x_turn))
        staging_hold = not restart and ((self.slot_phase == 5 and self.quarter_in_use("X"))
                                        or (self.slot_phase == 0 and self.quarter_in_use("Y")))
        if landing_hold or staging_hold:
            self.landing_hold_cycles += 2 if landing_hold else 0
            self.staging_hold_cycles += 2 if staging_hold else 0
            self.due = self.now + 2
            return

        # Move the pencils in flight on by one stage
        for name, pencil in self.streams.items():
            if pencil is None:
                continue
            pencil.stage += 1
            if pencil.stage == 6:
                self.finished.append(pencil)
                self.streams[name] = None
        self.finished = [pencil for pencil in self.finished if self.now < pencil.idle_from]
        if restart:
            self.restarts += 1
            assert all(pencil is None for pencil in self.streams.values())

        # Start the stream whose stage 0 slot this is
        name = "X" if phase == 0 else "Y" if phase == 1 else None
        if name is not None:
            assert self.streams[name] is None
            if (name == "X") != x_turn:
                self.skipped.append((self.now, name, "waits for the other stream"))
            elif not ready:
                self.skipped.append((self.now, name, "not landed"))
            else:
                self.start_pencil(name)

        for pencil in self.streams.values():
            if pencil is None:
                continue
            assert pencil.stage == (phase if pencil.stream == "X" else (phase - 1) % 6)
            self.record_accesses(pencil, self.now)
            if pencil.stage == 4:
                self.freed_events.append((self.now + FREED_DELAY, pencil.ordinal, pencil.slot))
            if pencil.stage == 5:
                self.stage5.append((self.now + self.result_delay, pencil.ordinal, pencil.slot))
                pencil.idle_from = self.now + self.idle_after
        self.accesses = [access for access in self.accesses if access[2] > self.now]

        self.slot_phase = (phase + 1) % 6
        self.due = self.now + SLOT_CYCLES

    def start_pencil(self, name):
        ordinal, slot = self.order_ordinal, self.order_slot
        self.streams[name] = Pencil(ordinal, slot, name)
        self.first_read[(ordinal, slot)] = self.now + ENGINE_DELAY
        last = self.last_write.get((ordinal, slot))
        if last is not None and last >= self.first_read[(ordinal, slot)]:
            self.late_writes.append((last, (ordinal, slot)))
        self.landing_margins.append((self.now, self.now - self.landed_at[(ordinal, slot)]))
        if slot == 0:
            self.pass_starts.append(self.now)
            self.staging_at_start.append(len(self.pending))

            # The pass takes over the map copy of the pass two before it
            flying = [pencil.ordinal for pencil in self.streams.values() if pencil is not None]
            producing = [entry[1] for entry in self.stage5 if self.now < entry[0] + SLOT_CYCLES]
            if any(older <= ordinal - 2 for older in flying + producing):
                self.copy_clashes.append((self.now, ordinal))
        self.expect_pencil = (self.now + 1, ordinal, slot)
        self.order_slot += 1
        if self.order_slot == fm.SLOTS:
            self.order_slot = 0
            self.order_ordinal += 1

    def free_slots(self):
        while self.freed_events and self.freed_events[0][0] <= self.now:
            _, ordinal, slot = self.freed_events.pop(0)
            assert self.base[slot] == ordinal, "a slot was freed out of pass order"
            self.base[slot] = ordinal + 1
            self.masks.pop((ordinal, slot), None)
            self.landed_at.pop((ordinal, slot), None)
            self.first_read.pop((ordinal, slot), None)
            self.last_write.pop((ordinal, slot), None)
            if (ordinal + 1, slot) in self.landed_at:
                self.landed_at[(ordinal + 1, slot)] = max(self.landed_at[(ordinal + 1, slot)], self.now + 2)

    # Output path

    def formed_packet(self):
        for start, ordinal, slot in self.stage5:
            cycle = self.now - start
            if 0 <= cycle < SLOT_CYCLES:
                return ordinal, slot, self.order[cycle]
        return None

    def send(self, packet):
        vc = vc_of(packet[0] + 1)
        assert self.output_credits[vc] >= 3
        self.output_credits[vc] -= 3
        self.link_free_at = self.now + 3
        for offset in range(3):
            self.network[vc].append((self.now + offset + NETWORK_LATENCY, packet, offset))
            self.network_flits[vc] += 1
            if self.network_flits[vc] > 3 * NETWORK_PACKETS:
                self.network_owed[vc] += 1
            else:
                self.output_credit_returns.append((self.now + offset + CREDIT_RETURN, vc))
        self.network_peak[vc] = max(self.network_peak[vc], self.network_flits[vc])

    def begin_walk(self):
        # Walk a window's two quarters together, waiting for the odd quarter
        # when its pencil has started in the same pass and half
        even, odd = 2 * self.read_window, 2 * self.read_window + 1
        partner = (not self.quarter_used[odd] and self.expect[odd] is not None
                   and self.expect[odd] == (self.quarter_pass[even], self.quarter_high[even]))
        if self.quarter_used[even]:
            self.walking, self.walk_even, self.walk_odd = True, True, self.quarter_used[odd] or partner
            self.read_half, self.read_step = 0, 0
        elif self.quarter_used[odd]:
            self.walking, self.walk_even, self.walk_odd = True, False, True
            self.read_half, self.read_step = 1, 0
        else:
            self.read_window ^= 1

    def output_path(self):
        packet = self.formed_packet()

        # Lose send_gap link cycles when a window of results ends
        if self.producing and packet is None:
            self.link_free_at = max(self.link_free_at, self.now) + self.send_gap
        self.producing = packet is not None

        # Return output credits that the network has accepted
        while self.output_credit_returns and self.output_credit_returns[0][0] <= self.now:
            _, vc = self.output_credit_returns.popleft()
            self.output_credits[vc] += 1

        # Offer the new packet first, else the one read back from staging
        offered = packet if packet is not None else self.held
        link_free = self.now >= self.link_free_at
        ready = (offered is not None and link_free and self.output_credits[vc_of(offered[0] + 1)] >= 3)
        straight = packet is not None and ready
        stage_write = packet is not None and not straight
        held_taken = self.held is not None and ready and packet is None
        if offered is not None and link_free and not ready:
            self.credit_stalls += 1
        if offered is None and link_free:
            self.link_idle += 1

        # Walk the staging rows
        can_fetch = self.fetched is None and (self.held is None or held_taken)
        stage_read = None
        finish = None
        if self.walking:
            quarter = 2 * self.read_window + self.read_half
            row = (quarter, self.read_sequence[self.read_step])
            full = self.quarter_used[quarter] and self.quarter_count[quarter] == SLOT_CYCLES
            advance = False
            if row in self.pending and can_fetch and not stage_write:
                stage_read = self.pending.pop(row)
                advance = True
            elif row not in self.pending and full:
                advance = True
            if advance:
                if self.read_step == SLOT_CYCLES - 1:
                    finish = quarter
                    if self.read_half == 1 or not self.walk_odd:
                        self.walking = False
                if self.read_half == 0 and self.walk_odd:
                    self.read_half = 1
                else:
                    self.read_half = 0 if self.walk_even else 1
                    self.read_step += 1
        else:
            self.begin_walk()

        # Keep each quarter's pass while it is in use
        if packet is not None:
            quarter = packet[1] % 4
            if not self.quarter_used[quarter]:
                self.quarter_used[quarter] = True
                self.quarter_pass[quarter] = packet[0]
                self.quarter_high[quarter] = packet[1] >= 4
                self.quarter_count[quarter] = 1
                self.expect[quarter] = None
            else:
                assert (self.quarter_pass[quarter], self.quarter_high[quarter]) == (packet[0], packet[1] >= 4), \
                    f"staging quarter {quarter} holds two pencils"
                self.quarter_count[quarter] += 1
        if finish is not None:
            self.quarter_used[finish] = False
        if self.expect_pencil is not None and self.expect_pencil[0] == self.now:
            _, ordinal, slot = self.expect_pencil
            self.expect[slot % 4] = (ordinal, slot >= 4)
            self.expect_pencil = None

        if stage_write:
            assert (packet[1] % 4, packet[2]) not in self.pending
            self.pending[(packet[1] % 4, packet[2])] = packet
            self.staging_peak = max(self.staging_peak, len(self.pending))
        if straight:
            self.send(packet)
        elif held_taken:
            self.send(self.held)
            self.held = None
        if self.fetched is not None:
            self.held = self.fetched
        self.fetched = stage_read

    # Network

    def network_deliver(self):
        while self.router_credit_returns and self.router_credit_returns[0][0] <= self.now:
            _, vc = self.router_credit_returns.popleft()
            self.router_credits[vc] += 1

        # Send one flit a cycle, the VCs in turn
        for step in range(1, DATA_VCS + 1):
            vc = (self.router_turn + step) % DATA_VCS
            queue = self.network[vc]
            if not queue or queue[0][0] > self.now or self.router_credits[vc] == 0:
                continue
            _, packet, offset = queue.popleft()
            self.router_credits[vc] -= 1
            self.fifos[vc].append((self.now + FIFO_DELAY, packet, offset))
            assert len(self.fifos[vc]) <= FIFO_DEPTH, f"VC {vc} FIFO overflows"
            self.network_flits[vc] -= 1
            if self.network_owed[vc]:
                self.network_owed[vc] -= 1
                self.output_credit_returns.append((self.now + CREDIT_RETURN, vc))
            self.router_turn = vc
            return
        if any(queue and queue[0][0] <= self.now for queue in self.network):
            self.input_idle += 1

    # Receive path

    def visible(self, vc):
        return sum(1 for time, _, _ in self.fifos[vc] if time <= self.now)

    def pop(self, vc):
        self.fifos[vc].popleft()
        self.router_credit_returns.append((self.now + INPUT_CREDIT_RETURN, vc))

    def decide(self, destination):
        ordinal, _, slot, _ = destination
        base = self.base[slot]
        if ordinal in (base, base + 1):
            return "land"
        if ordinal == base + 2:
            return "wait"
        raise AssertionError(f"fragment of pass {ordinal} for slot {slot} is out of range of pass {base}")

    def receive(self):
        # Judge every held header against the records as they stand
        verdicts = [self.decide(self.header[vc]) if self.header[vc] is not None else None for vc in range(DATA_VCS)]

        # Take one complete fragment, the VCs in turn
        free = [len(buffer) <= ENGINE_BUFFER - 2 for buffer in self.buffers]
        granted = None
        for step in range(1, DATA_VCS + 1):
            vc = (self.steer_turn + step) % DATA_VCS
            if self.held_state[vc] != "first" or self.visible(vc) == 0 or self.verdict[vc] is None:
                continue
            if self.verdict[vc] == "wait":
                self.wait_cycles += 1
                continue
            if not free[self.header[vc][1]]:
                self.buffer_full_cycles += 1
                continue
            granted = vc
            break

        # Assemble packets on every VC
        for vc in range(DATA_VCS):
            if vc == granted:
                _, packet, offset = self.fifos[vc][0]
                assert offset == 2
                self.pop(vc)
                ordinal, engine, slot, point = self.header[vc]
                for upper in (False, True):
                    self.buffers[engine].append((self.now + 1, upper, ordinal, slot, point))
                self.held_state[vc] = "none"
                self.header[vc] = None
                self.steer_turn = vc
            elif self.held_state[vc] == "none" and self.visible(vc) >= 3:
                _, packet, offset = self.fifos[vc][0]
                assert offset == 0
                self.pop(vc)
                self.header[vc] = self.destination(packet)
                self.held_state[vc] = "header"
            elif self.held_state[vc] == "header" and self.visible(vc) >= 1:
                self.pop(vc)
                self.held_state[vc] = "first"
        self.verdict = verdicts

    def land(self):
        for engine in range(fm.ENGINES):
            register = self.land_register[engine]
            waiting = register is not None and self.pair_busy(register[0], self.now)
            if register is not None and not waiting:
                self.last_write[register[1:]] = self.now
                if self.now >= self.first_read.get(register[1:], self.now + 1):
                    self.late_writes.append((self.now, register[1:]))
            if waiting:
                self.land_blocked_cycles += 1
                self.land_wait[engine] += 1
                self.land_wait_peak = max(self.land_wait_peak, self.land_wait[engine])

            # Present the oldest payload flit while the engine is ready
            buffer = self.buffers[engine]
            accept = (buffer and buffer[0][0] <= self.now and self.land_ready[engine]
                      and not self.land_spaced[engine])
            if accept:
                _, upper, ordinal, slot, point = buffer.popleft()
                assert not waiting
                self.land_register[engine] = (home_pair(ordinal, slot), ordinal, slot)
                self.land_wait[engine] = 0
                if upper:
                    self.mark(ordinal, slot, engine, point)
            elif not waiting:
                self.land_register[engine] = None
            self.land_ready[engine] = not waiting
            self.land_spaced[engine] = bool(accept)

    def mark(self, ordinal, slot, engine, point):
        assert ordinal in (self.base[slot], self.base[slot] + 1)
        masks = self.masks.setdefault((ordinal, slot), [0] * fm.ENGINES)
        bit = 1 << point // 4
        assert not masks[engine] & bit, "a point landed twice"
        masks[engine] |= bit
        if all(mask == 0xFFFF for mask in masks):
            self.landed_at[(ordinal, slot)] = self.now + self.settle

    # Run

    def step(self):
        self.free_slots()
        self.pass_control()
        self.output_path()
        self.network_deliver()
        self.receive()
        self.land()
        self.stage5 = [entry for entry in self.stage5 if self.now - entry[0] < SLOT_CYCLES]
        self.now += 1

    def run(self, label):
        reported = 0
        while len(self.pass_starts) < self.passes:
            self.step()
            if len(self.pass_starts) > reported:
                reported = len(self.pass_starts)
                if reported % 8 == 0:
                    print(f"{label}: cycle {self.now:6d}, pass {reported - 1} started, "
                          f"{self.staging_at_start[-1]} rows in staging", flush=True)
            if self.now > 4000 * self.passes:
                raise RuntimeError("the schedule stopped making progress")


def intervals(starts):
    return [later - earlier for earlier, later in zip(starts, starts[1:])]


def map_name(kmask, smask):
    names = {PENCIL_MAP: "pencil", SPREAD_MAP: "spreading"}
    return names.get((kmask, smask), f"0x{kmask:04x}/0x{smask:04x}")


def parse_map(text):
    kmask, smask = (int(field, 0) for field in text.split("/"))
    return kmask, smask


def measure(label, maps, arguments, read_order=None):
    """Run one workload, print its figures and return its mean and whether its checks held."""
    read_order = read_order or arguments.read_order
    print(f"{label}: maps by pass entry " + ", ".join(f"0x{kmask:04x}/0x{smask:04x}" for kmask, smask in maps)
          + f", staging read in {read_order} order", flush=True)
    schedule = Schedule(maps, arguments.passes, arguments.settle, arguments.send_gap, arguments.result_delay,
                        read_order)
    schedule.run(label)

    # Take the steady state as the second half of the run
    half = arguments.passes // 2
    starts = schedule.pass_starts[half - 1:arguments.passes]
    steady = intervals(starts)
    mean = (starts[-1] - starts[0]) / len(steady)
    kinds = {}
    for ordinal, interval in enumerate(steady, start=half - 1):
        kinds.setdefault(maps[ordinal % LOOP], []).append(interval)
    for (kmask, smask), values in kinds.items():
        print(f"{label}: boundary after a {map_name(kmask, smask)} map: {sum(values) / len(values):.1f} cycles"
              f" (from {min(values)} to {max(values)})")

    # Print where the time went
    margins = [margin for time, margin in schedule.landing_margins if starts[0] <= time <= starts[-1]]
    print(f"{label}: pencils landed {min(margins)} to {max(margins)} cycles before they started;"
          f" slot starts held {schedule.landing_hold_cycles} cycles for landing and"
          f" {schedule.staging_hold_cycles} for staging; {schedule.restarts} restarts;"
          f" {len(schedule.skipped)} stream slots without a pencil")
    print(f"{label}: staging peak {schedule.staging_peak} rows, {min(schedule.staging_at_start[half:])} to"
          f" {max(schedule.staging_at_start[half:])} at pass starts; output link idle {schedule.link_idle} cycles,"
          f" waiting for credits {schedule.credit_stalls}; network peak {schedule.network_peak} flits by VC")
    print(f"{label}: fragments held by a full landing buffer {schedule.buffer_full_cycles} cycles, landing writes"
          f" held by the banks {schedule.land_blocked_cycles} engine cycles (longest {schedule.land_wait_peak}),"
          f" fragments two passes ahead waiting {schedule.wait_cycles} cycles; input link idle with flits due"
          f" {schedule.input_idle} cycles")
    print(f"{label}: mean over passes {half} to {arguments.passes - 1}: {mean:.1f} cycles", flush=True)

    sound = True
    if schedule.land_wait_peak > LAND_WAIT_LIMIT:
        print(f"FAIL: {label}: a landing write waited {schedule.land_wait_peak} cycles for its pair,"
              f" more than the engine's {LAND_WAIT_LIMIT}")
        sound = False
    for time, (ordinal, slot) in schedule.late_writes[:3]:
        print(f"FAIL: {label}: cycle {time}: a landing write to pencil {slot} of pass {ordinal}"
              " was performed after the pencil's first read")
        sound = False
    for time, ordinal in schedule.copy_clashes[:3]:
        print(f"FAIL: {label}: cycle {time}: pass {ordinal} started while the pass two before it"
              " still produced results with the map copy that it takes over")
        sound = False
    return mean, sound


def main():
    parser = argparse.ArgumentParser(description="Steady-state dimension time of the sustained workload.")
    parser.add_argument("--passes", type=int, default=48)
    parser.add_argument("--workload", choices=sorted(workloads(SPREAD_MAP)), action="append",
                        help="run only this workload (repeat for more); the bad map check is then left out")
    parser.add_argument("--uniform", metavar="KMASK/SMASK",
                        help="run this map at every boundary, held to the limit, instead of the workloads")
    parser.add_argument("--limit", type=int, default=LIMIT)
    parser.add_argument("--settle", type=int, default=LANDED_DELAY,
                        help="cycles from a pencil's last landing write to its landed flag")
    parser.add_argument("--result-delay", type=int, default=RESULT_DELAY,
                        help="cycles from a stage 5 slot start to its first result packet")
    parser.add_argument("--send-gap", type=int, default=0, help="link cycles lost after each window of results")
    parser.add_argument("--read-order", choices=sorted(READ_ORDERS), default="pairs",
                        help="staging read order within a window: k[4:0] ascending with k before k + 32"
                             " (pairs), or k ascending (the former order)")
    parser.add_argument("--spread", metavar="KMASK/SMASK", type=parse_map, default=SPREAD_MAP,
                        help="spreading map of the workloads")
    arguments = parser.parse_args()

    print(f"landed {arguments.settle} cycles after the last landing write, first result"
          f" {arguments.result_delay} cycles into stage 5, {arguments.send_gap} link cycles lost per window")

    # Run a single map when asked
    if arguments.uniform:
        mean, sound = measure("uniform", [parse_map(arguments.uniform)] * LOOP, arguments)
        print(f"FIGURE dimension_cycles {round(mean)}")
        if mean > arguments.limit:
            print(f"FAIL: the mean of {mean:.1f} cycles is over the limit of {arguments.limit}")
            return 1
        if not sound:
            return 1
        print(f"PASS: the mean is within the limit of {arguments.limit} cycles a pass")
        return 0

    failed = False
    means = {}
    for name in arguments.workload or ["sustained", "pencil", "spread"]:
        means[name], sound = measure(name, workloads(arguments.spread)[name], arguments)
        failed = failed or not sound

    # Run the sustained workload in the other read order too, to tell the
    # gain of the order from that of the map
    if not arguments.workload:
        other = "ascending" if arguments.read_order == "pairs" else "pairs"
        maps = workloads(arguments.spread)["sustained"]
        means[f"sustained_{other}"], sound = measure(f"sustained, {other} order", maps, arguments, other)
        failed = failed or not sound
    for name, mean in means.items():
        print(f"FIGURE dimension_cycles{'' if name == 'sustained' else '_' + name} {round(mean)}")

    # Hold the sustained workload to the limit
    if "sustained" in means:
        margin = arguments.limit - means["sustained"]
        if margin < 0:
            print(f"FAIL: the sustained workload takes {means['sustained']:.1f} cycles a pass,"
                  f" {-margin:.1f} over the limit of {arguments.limit}")
            failed = True
        else:
            print(f"the sustained workload takes {means['sustained']:.1f} cycles a pass,"
                  f" {margin:.1f} within the limit of {arguments.limit}")

    # Check that the limit catches a map whose engine bits stay the same for runs of results
    if not arguments.workload:
        bad, _ = measure("bad map", [BAD_MAP] * LOOP, arguments)
        if bad <= arguments.limit:
            print(f"FAIL: the bad map 0x{BAD_MAP[0]:04x}/0x{BAD_MAP[1]:04x} takes {bad:.1f} cycles a pass,"
                  f" so the limit of {arguments.limit} no longer catches it")
            failed = True
        else:
            print(f"the bad map 0x{BAD_MAP[0]:04x}/0x{BAD_MAP[1]:04x} takes {bad:.1f} cycles a pass"
                  f" and fails the limit of {arguments.limit}, as it must")

    if failed:
        return 1
    print(f"PASS: the sustained workload is within the limit of {arguments.limit} cycles a pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
