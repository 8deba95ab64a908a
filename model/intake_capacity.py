#!/usr/bin/env python3
# Slice intake capacity model

import argparse
import random
import sys
from collections import deque
from dataclasses import dataclass, field

SLOTS = 32
OVERFLOW_MESSAGES = 64
OLD_OVERFLOW_GROUPS = 8
TAKE_LIMIT = 8
PASS_WORDS = 128
DEFER_LIMIT = 128
DEFER_BACKLOG = 8
BURST_CYCLES = 4
FIRST_BURST = 1000
PROGRESS_CYCLES = 100000


@dataclass
class Bank:
    slots: deque = field(default_factory=deque)
    placed: int = 0
    backlog: list = field(default_factory=lambda: [0, 0])
    in_pass: bool = False
    pending: bool = False
    fresh: bool = False
    pass_start: int = 0
    visits: int = 0
    last_visit: int = -3
    since_visit: int = 0
    deferred: int = 0


@dataclass
class Intake:
    banks: list
    old_rule: bool
    overflow: deque = field(default_factory=deque)
    groups: deque = field(default_factory=deque)
    count_before: int = 0
    held: int = 0
    joined: int = 0
    issued: int = 0
    lost: int = 0
    most_held: int = 0
    longest_wait: int = 0


def fold(code, banks):
    return code if code < banks else code - banks


def start_pass(bank, cycle, fresh):
    bank.in_pass = True
    bank.fresh = fresh
    bank.pass_start = cycle
    bank.visits = 0
    bank.deferred = 0
    if fresh:
        bank.since_visit = 0


def tick(intake, cycle):
    for bank in intake.banks:
        if bank.in_pass:
            bank.pending = True
        else:
            start_pass(bank, cycle, fresh=True)


def accept(intake, cycle, group):
    # join the overflow or drop the whole group
    joined = 0
    if group:
        if intake.old_rule:
            full = len(intake.groups) >= OLD_OVERFLOW_GROUPS
        else:
            full = intake.count_before > OVERFLOW_MESSAGES - len(group)
        if full:
            intake.lost += len(group)
        else:
            intake.overflow.extend((bank, cycle) for bank in group)
            intake.groups.append(len(group))
            joined = len(group)
    if not intake.old_rule and len(intake.overflow) > OVERFLOW_MESSAGES:
        sys.exit(f"cycle {cycle}: overflow holds {len(intake.overflow)} messages")

    # The drop of the next group is decided from this count, taken before any message leaves for a slot.
    intake.count_before = len(intake.overflow)

    # take free slots, oldest first
    take = min(SLOTS - intake.held, TAKE_LIMIT, len(intake.overflow))
    if intake.old_rule and intake.groups:
        take = min(take, intake.groups[0])
    for _ in range(take):
        bank_index, accept_cycle = intake.overflow.popleft()
        bank = intake.banks[bank_index]
        bank.slots.append((cycle, accept_cycle))
        bank.placed += 1
    intake.held += take

    # retire groups whose messages all have slots
    remaining = take
    while remaining and intake.groups:
        part = min(remaining, intake.groups[0])
        intake.groups[0] -= part
        remaining -= part
        if intake.groups[0] == 0:
            intake.groups.popleft()
    return joined


def bank_cycle(bank, cycle):
    ready = bool(bank.slots) and bank.slots[0][0] <= cycle - 2
    visit = False
    if bank.in_pass:
        forced = bank.since_visit >= 3
        first = bank.fresh and cycle == bank.pass_start
        if forced and bank.backlog[0] >= DEFER_BACKLOG and bank.deferred < DEFER_LIMIT:
            bank.deferred += 1
        elif forced or (not ready and (first or cycle >= bank.last_visit + 3)):
            visit = True

    # visit a word, or issue the oldest message
    accept_cycle = None
    if visit:
        bank.last_visit = cycle
        bank.since_visit = 0
        bank.visits += 1
        if bank.visits == PASS_WORDS:
            bank.in_pass = False
            if bank.pending:
                bank.pending = False
                start_pass(bank, cycle + 1, fresh=False)
    else:
        if bank.in_pass:
            bank.since_visit += 1
        if ready:
            accept_cycle = bank.slots.popleft()[1]

    # keep the backlog that a forced visit two cycles later compares
    bank.backlog = [bank.backlog[1], len(bank.slots) - bank.placed]
    bank.placed = 0
    return accept_cycle


def step(intake, cycle, group):
    joined = accept(intake, cycle, group)
    for bank in intake.banks:
        accept_cycle = bank_cycle(bank, cycle)
        if accept_cycle is not None:
            intake.held -= 1
            intake.issued += 1
            intake.longest_wait = max(intake.longest_wait, cycle - accept_cycle)

    # count held messages as INTAKE_HWM does
    intake.most_held = max(intake.most_held, intake.joined - intake.issued)
    intake.joined += joined


def uniform_group(rng, banks):
    group = []
    for lane in range(8):
        tag = rng.getrandbits(16)
        if tag & 3 == 0:
            group.append(fold((tag >> 2) & 7, banks))
    return group


def sequential_group(cycle, banks):
    # Offset the upstream tags by 8, so that the two messages of a cycle go to banks two apart.
    tags = [(4 * cycle + lane) & 0xFFFF for lane in range(4)]
    tags += [(4 * cycle + lane + 8) & 0xFFFF for lane in range(4)]
    return [fold((tag >> 2) & 7, banks) for tag in tags if tag & 3 == 0]


def burst_group(args):
    if args.burst == "spread":
        return [fold(code, args.banks) for code in range(8)]
    return [fold(args.burst_bank, args.banks)] * 8


def run(args):
    rng = random.Random(args.seed)
    intake = Intake(banks=[Bank() for _ in range(args.banks)], old_rule=args.old_rule)
    burst_phase = rng.randrange(args.burst_spacing)
    tick_phase = rng.randrange(args.tick) if args.tick else 0
    bursts = 0
    lossy_bursts = 0
    lost_at_burst = None

    for cycle in range(args.cycles):
        if args.tick and cycle % args.tick == tick_phase:
            tick(intake, cycle)

        # pick the messages of this cycle
        offset = (cycle - burst_phase) % args.burst_spacing
        in_burst = args.burst != "none" and cycle >= FIRST_BURST and offset < BURST_CYCLES
        if in_burst and offset == 0:
            if lost_at_burst is not None and intake.lost > lost_at_burst:
                lossy_bursts += 1
            lost_at_burst = intake.lost
            bursts += 1
        if in_burst:
            group = burst_group(args)
        elif args.traffic == "sequential":
            group = sequential_group(cycle, args.banks)
        else:
            group = uniform_group(rng, args.banks)

        step(intake, cycle, group)

        if (cycle + 1) % PROGRESS_CYCLES == 0:
            print(f"  cycle {cycle + 1}: lost {intake.lost}, bursts {bursts}, most held {intake.most_held}", flush=True)

    if lost_at_burst is not None and intake.lost > lost_at_burst:
        lossy_bursts += 1
    return intake, bursts, lossy_bursts


def main():
    parser = argparse.ArgumentParser(description="Cycle model of one slice's intake queue and overflow")
    parser.add_argument("--banks", type=int, choices=[6, 7, 8], default=6)
    parser.add_argument("--tick", type=int, default=0, help="sweep tick in cycles, 0 for no pass")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--cycles", type=int, default=400000)
    parser.add_argument("--traffic", choices=["uniform", "sequential"], default="uniform")
    parser.add_argument("--burst", choices=["none", "bank", "spread"], default="none")
    parser.add_argument("--burst-bank", type=int, choices=range(8), default=0, help="tag bits [4:2] of a burst at one bank")
    parser.add_argument("--burst-spacing", type=int, default=200)
    parser.add_argument("--old-rule", action="store_true", help="eight groups, one group a cycle")
    args = parser.parse_args()
    if args.burst_spacing <= BURST_CYCLES:
        parser.error(f"--burst-spacing must exceed the burst of {BURST_CYCLES} cycles")

    burst = args.burst if args.burst != "bank" else f"bank {args.burst_bank}"
    name = (f"banks {args.banks} tick {args.tick or 'none'} seed {args.seed} {args.traffic} burst {burst}"
            f"{' old rule' if args.old_rule else ''}")
    print(f"intake {name}: {args.cycles} cycles", flush=True)
    intake, bursts, lossy_bursts = run(args)
    print(f"summary {name}: lost {intake.lost}, bursts {bursts}, bursts with loss {lossy_bursts}, "
          f"most held {intake.most_held}, longest wait {intake.longest_wait}", flush=True)
    return 1 if intake.lost else 0


if __name__ == "__main__":
    sys.exit(main())
