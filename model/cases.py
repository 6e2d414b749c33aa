import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from scheduler import (PORTS, SLOT, COUNT_MAX, BIST_HOLD_LAST, Faults, ModelError,
                       REG_CONTROL, REG_STATUS, REG_DROPS, STATUS_DONE, STATUS_BUSY, STATUS_ERROR)
from stimulus import (Run, simulate, write_case, first_difference, grant_words, responses,
                      read_packet, write_packet, counter_packet, none_packet)

COMMAND = "python3 model/cases.py"
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


class CaseError(Exception):
    """A case does not reach what it is meant to test."""


def require(condition, message):
    if not condition:
        raise CaseError(message)


def permutation(rng):
    outputs = list(range(PORTS))
    rng.shuffle(outputs)
    return list(enumerate(outputs))


def uniform(rng, load):
    return [(i, rng.randrange(PORTS)) for i in range(PORTS) if rng.random() < load]


def local_grants(run, outputs, zero=None):
    zero = run.zero if zero is None else zero
    return {b - zero: g for b, g in grant_words(outputs).items() if b >= zero}


def local_responses(run, outputs, zero=None):
    zero = run.zero if zero is None else zero
    return [(b - zero, r) for b, r in responses(outputs) if b >= zero]


def expect_response(found, cycle, tag, status, data=None):
    for leaves, fields in found:
        if fields["tag"] == tag and (cycle is None or leaves >= cycle):
            require(cycle is None or leaves == cycle, f"response {tag:#x} leaves in cycle {leaves}, not {cycle}")
            require(fields["status"] == status, f"response {tag:#x} has status {fields['status']}, not {status}")
            if data is not None:
                require(fields["data"] == data, f"response {tag:#x} reads {fields['data']:#x}, not {data:#x}")
            return fields
    raise CaseError(f"no response {tag:#x} from cycle {cycle} on")


def sensitive(run, outputs, faults, label):
    """The case tells the specification from one departure from it."""
    try:
        _, other = simulate(run, faults)
    except ModelError as error:
        return f"{label}: the model check fails ({error})"
    b = first_difference(outputs, other)
    require(b is not None, f"{run.name}: the case does not tell {label} from the specification")
    return f"{label}: ports differ from cycle {b}"


# workload
def workload(rng):
    run = Run("workload")
    phase = 1
    length = 4000

    # preload of the counters over their full range
    writes = []
    for row in range(PORTS):
        for group in range(4):
            counts = [rng.randrange(COUNT_MAX + 1) for _ in range(8)]
            writes.append((row, group, counts))
    extremes = [0, 1, 16, 17, 8176, 8177, 16367, 16368, COUNT_MAX]
    for index, value in enumerate(extremes):
        writes[index * 13 % len(writes)][2][index % 8] = value
    pending = {row: [w for w in writes if w[0] == row] for row in range(PORTS)}

    cycle = 0
    tag = 0
    while any(pending.values()):
        while cycle % SLOT == phase:
            cycle += 1
        delay = min(d for d in range(PORTS) if pending[(cycle + 4 + d) % PORTS])
        row = (cycle + 4 + delay) % PORTS
        _, group, counts = pending[row].pop(0)
        run.packet(cycle, counter_packet(row, group, counts, tag & 0xFF))
        tag += 1
        cycle += 3 + delay
    preload_end = cycle

    # full uniform load
    for a in range(phase, length, SLOT):
        run.arrive(a, permutation(rng))
    run.until(length)
    run.figure = (run.bench(preload_end), run.bench(length))

    model, outputs = simulate(run)
    notes = [f"preload of {len(writes)} counter writes ends in cycle {preload_end}"]
    accepted = sum(1 for _, r in local_responses(run, outputs) if r["status"] == STATUS_DONE and r["operation"] == 2)
    require(accepted == len(writes), f"only {accepted} of {len(writes)} counter writes are accepted")
    stats = model.stats
    require(stats.bits_toggled(), f"weight bits do not all toggle: rises {stats.rises} falls {stats.falls}")
    moves = model.accepted_moves()
    require(all(moves), f"an engine accepts no move: {moves}")
    require(all(stats.commits), f"an engine never commits: {stats.commits}")
    notes.append(f"weight bit rises {stats.rises}")
    notes.append(f"accepted moves by engine {moves}")
    notes.append(f"commits by engine {stats.commits}")
    return run, outputs, notes



def granted(grants, i, o):
    return sorted(g for g, holders in grants.items() if holders[o] == i)


def traffic(run, rng, start, end, phase, load, inputs=range(PORTS), outputs=range(PORTS)):
    inputs = list(inputs)
    outputs = list(outputs)
    a = start + (phase - start) % SLOT
    while a < end:
        pairs = [(i, rng.choice(outputs)) for i in inputs if rng.random() < load]
        if pairs and not run.busy(a):
            run.arrive(a, pairs)
        a += SLOT


def free_cycle(run, cycle):
    while run.busy(cycle):
        cycle += 1
    return cycle


def no_spacing_drops(model):
    require(not model.trace.has("spacing_drop"), "a word is dropped for spacing")


# reset in mid-traffic
def reset(rng):
    run = Run("reset")
    notes = []

    # traffic, then a reset whose first three cycles carry a grant word and a response
    traffic(run, rng, 3, 402, 3, 0.6, inputs=range(8, PORTS))
    for n, tag in ((40, 0x40), (97, 0x41), (200, 0x42)):
        run.packet(n, read_packet(REG_DROPS if tag & 1 else REG_STATUS, tag))
    run.packet(401, read_packet(REG_STATUS, 0xA1))
    run.packet(402, read_packet(REG_STATUS, 0xA2))
    first = run.zero
    run.reset(4, at=402)

    # inputs while rst_n is low and in cycles -3 to -1 are ignored
    run.arrive(-6, [(0, 0)])
    run.packet(-5, counter_packet(1, 0, [4000] * 8, 0xB5))
    run.packet(-4, read_packet(REG_STATUS, 0xB6))
    run.arrive(-3, [(6, 6)])
    run.packet(-2, read_packet(REG_DROPS, 0xB2))
    run.arrive(-1, [(7, 9)])

    # arrival word in cycle 0
    run.arrive(0, [(2, 5), (3, 4)])
    run.packet(1, read_packet(REG_DROPS, 0x01))
    traffic(run, rng, 8, 300, 0, 0.5, inputs=range(8, PORTS))
    run.packet(197, write_packet(REG_CONTROL, 1, 0xBB))
    run.packet(300, read_packet(REG_STATUS, 0xBC))
    second = run.zero
    run.reset(6, at=303)

    # packet in cycle 0, after a reset during the BIST
    run.packet(0, read_packet(REG_STATUS, 0xC0))
    run.arrive(1, [(1, 1), (4, 4)])
    traffic(run, rng, 9, 250, 1, 0.5, inputs=range(8, PORTS))
    row_update = 3 + PORTS * 8
    run.packet(row_update - 8, counter_packet(3, 0, [9000] * 8, 0xC3))
    third = run.zero
    run.reset(1, at=row_update - 6)

    # counter write in cycle 0 after a one-cycle reset that lost a pending one
    run.packet(0, counter_packet(4, 1, [0, 0, 0, 0, 0, 0, 0, 800], 0xD0))
    run.arrive(2, [(5, 5), (2, 6)])
    traffic(run, rng, 10, 400, 2, 0.5, inputs=range(8, PORTS))
    run.until(460)

    model, outputs = simulate(run)
    no_spacing_drops(model)
    found = local_responses(run, outputs, first)
    expect_response(found, 405, 0xA1, STATUS_DONE, 0)
    require(not any(r["tag"] == 0xA2 for _, r in found), "response 0xA2 survives the reset")
    g_first = local_grants(run, outputs, first)
    require(g_first.get(404) is not None, "no grant word in the late reset cycles")
    notes.append("grant word in cycle 404 and response 0xA1 in cycle 405 while the reset is pending")

    found = local_responses(run, outputs, second)
    for ignored in (0xB6, 0xB5, 0xB2):
        require(not any(r["tag"] == ignored for _, r in found), f"packet {ignored:#x} in reset is answered")
    expect_response(found, 5, 0x01, STATUS_DONE, 0)
    expect_response(found, None, 0xBB, STATUS_DONE)
    fields = expect_response(found, None, 0xBC, STATUS_DONE)
    require(fields["data"] & 1, "the BIST is not running before the second reset")
    grants = {g: h for g, h in local_grants(run, outputs, second).items() if g < 300}
    require(granted(grants, 2, 5), "the arrival in cycle 0 is not granted")
    require(not granted(grants, 7, 9) and not granted(grants, 6, 6) and not granted(grants, 0, 0),
            "an arrival before cycle 0 is granted")
    notes.append(f"arrival of cycle 0 granted from cycle {granted(grants, 2, 5)[0]}")

    found = local_responses(run, outputs, third)
    expect_response(found, 5, 0xC0, STATUS_DONE, 0)
    expect_response(found, None, 0xC3, STATUS_DONE)
    found = local_responses(run, outputs, run.zero)
    expect_response(found, 5, 0xD0, STATUS_DONE)
    grants = local_grants(run, outputs, run.zero)
    require(not granted(grants, 3, 0), "a counter write lost in reset is applied")
    require(granted(grants, 4, 15), "the counter write in cycle 0 is not applied")
    notes.append(f"resets start in cycles {[s for s, _ in run.resets]}, end in cycle 0 at {[z for _, z in run.resets]}")
    return run, outputs, notes


# configuration packets
def config(rng):
    run = Run("config")
    notes = []
    phase = 6
    junk = rng.getrandbits(57) << 135
    plan = []

    def send(n, word, tag, status, data=None):
        run.packet(n, word)
        plan.append((n, tag, status, data))

    send(10, read_packet(REG_CONTROL, 0x10), 0x10, STATUS_DONE, 0)
    send(11, read_packet(REG_STATUS, 0x11), 0x11, STATUS_DONE, 0)
    send(12, read_packet(REG_DROPS, 0x12, junk), 0x12, STATUS_DONE, 0)
    send(13, write_packet(REG_CONTROL, 0xFFFFFFFE, 0x13), 0x13, STATUS_DONE)
    send(16, write_packet(REG_STATUS, 0xFFFFFFFF, 0x16), 0x16, STATUS_ERROR, 0)
    send(17, write_packet(REG_DROPS, 0x1234, 0x17), 0x17, STATUS_DONE, 0)
    send(18, read_packet(3, 0x18), 0x18, STATUS_ERROR, 0)
    send(19, read_packet(63, 0x19), 0x19, STATUS_ERROR, 0)
    send(20, write_packet(3, 1, 0x20), 0x20, STATUS_ERROR, 0)
    send(21, write_packet(63, 1, 0x21, junk), 0x21, STATUS_ERROR, 0)
    send(24, none_packet(0xFF), 0xFF, STATUS_ERROR, 0)
    send(25, counter_packet(0, 2, [16 * j + 1 for j in range(8)], 0x25), 0x25, STATUS_DONE, 0)
    send(26, counter_packet(1, 0, [500] * 8, 0x26), 0x26, STATUS_BUSY, 0)
    send(27, counter_packet(2, 0, [500] * 8, 0x27), 0x27, STATUS_BUSY, 0)
    send(29, counter_packet(3, 0, [500] * 8, 0x29), 0x29, STATUS_BUSY, 0)
    send(31, counter_packet(3, 1, [300, 0, 0, 0, 0, 0, 0, 0], 0x31) | junk, 0x31, STATUS_DONE, 0)

    # back-to-back packets; the first response is due in a grant-strobe cycle
    send(32, counter_packet(31, 3, [200] * 8, 0x32), 0x32, STATUS_BUSY, 0)
    send(33, read_packet(REG_CONTROL, 0x33), 0x33, STATUS_DONE, 0)
    send(34, read_packet(REG_STATUS, 0x34), 0x34, STATUS_DONE, 0)
    send(35, read_packet(REG_DROPS, 0x35), 0x35, STATUS_DONE, 0)
    send(36, none_packet(0x36), 0x36, STATUS_ERROR, 0)
    send(37, write_packet(1, 0, 0x37), 0x37, STATUS_ERROR, 0)
    send(48, read_packet(REG_CONTROL, 0x48), 0x48, STATUS_DONE, 0)
    send(50, counter_packet(31, 3, [200] * 8, 0x50), 0x50, STATUS_DONE, 0)
    for n in range(39, 46):
        run.junk(n, rng.getrandbits(192))

    # drops against a DROPS write and a DROPS read in the cycle they are decided
    run.arrive(62, [(8, 8)])
    run.arrive(65, [(9, 9)])
    send(64, write_packet(REG_DROPS, 0, 0x64), 0x64, STATUS_DONE, 0)
    send(67, read_packet(REG_DROPS, 0x67), 0x67, STATUS_DONE, 1)
    run.arrive(68, [(10, 10)])
    send(69, read_packet(REG_DROPS, 0x69), 0x69, STATUS_DONE, 2)
    run.arrive(70, [(11, 11)])
    send(73, read_packet(REG_DROPS, 0x73), 0x73, STATUS_DONE, 2)

    # a packet flag with an arrival word is ignored
    run.arrive(78, [(12, 12), (0, 1)])
    run.inputs[run.bench(78)][2] = 1
    traffic(run, rng, 86, 700, phase, 0.4)
    send(81, read_packet(REG_DROPS, 0xA5), 0xA5, STATUS_DONE, 2)
    send(100, read_packet(REG_CONTROL, 0x00), 0x00, STATUS_DONE, 0)
    send(101, read_packet(REG_STATUS, 0x01), 0x01, STATUS_DONE, 0)
    for n in range(120, 680, 37):
        n = free_cycle(run, n)
        choice = rng.randrange(5)
        tag = n & 0xFF
        if choice == 0:
            send(n, read_packet(REG_DROPS, tag), tag, STATUS_DONE)
        elif choice == 1:
            row = rng.randrange(PORTS)
            send(n, counter_packet(row, rng.randrange(4), [rng.randrange(2000) for _ in range(8)], tag), tag, None)
        elif choice == 2:
            send(n, write_packet(rng.randrange(3, 64), rng.getrandbits(32), tag), tag, STATUS_ERROR, 0)
        elif choice == 3:
            send(n, write_packet(REG_DROPS, rng.getrandbits(32), tag), tag, STATUS_DONE, 0)
        else:
            send(n, read_packet(REG_STATUS, tag, rng.getrandbits(32) << 16), tag, STATUS_DONE, 0)
    run.until(720)

    model, outputs = simulate(run)
    found = local_responses(run, outputs)
    require(len(found) == len(plan), f"{len(found)} responses to {len(plan)} packets")
    for (n, tag, status, data), (leaves, fields) in zip(plan, found):
        require(fields["tag"] == tag, f"response in cycle {leaves} has tag {fields['tag']:#x}, not {tag:#x}")
        if status is not None:
            require(fields["status"] == status, f"packet {tag:#x} answers status {fields['status']}")
        if data is not None:
            require(fields["data"] == data, f"packet {tag:#x} reads {fields['data']:#x}, not {data:#x}")
    leaves = {fields["tag"]: cycle for cycle, fields in found}
    require(leaves[0x32] == 37 and leaves[0x48] == 53, "a response is not held over a grant-strobe cycle")
    require(model.trace.has("drop_at_clear"), "no drop is decided in the cycle of a DROPS write")
    notes.append(f"{len(plan)} packets answered as planned")
    return run, outputs, notes


# BIST
def bist(rng):
    run = Run("bist")
    notes = []

    # the write of cycle 100 is applied by the update of cycle 106
    run.packet(20, write_packet(REG_DROPS, 0, 0x20))
    run.packet(100, counter_packet(10, 0, [1000] * 8, 0x64))
    for n in (101, 103, 104, 105):
        run.packet(n, write_packet(REG_CONTROL, 1, n))
    e = 107
    run.packet(107, read_packet(REG_STATUS, 0x6B))
    run.packet(e + 20, counter_packet(0, 0, [100] * 8, 0x7F))
    run.packet(e + 30, write_packet(REG_CONTROL, 1, 0x89))
    run.packet(e + 99, write_packet(REG_CONTROL, 0, 0xCE))
    run.packet(e + 100, read_packet(REG_DROPS, 0xCF))
    run.packet(e + 101, read_packet(REG_STATUS, 0xD0))
    run.packet(e + 383, read_packet(REG_STATUS, 0xF0))
    run.packet(e + 384, read_packet(REG_STATUS, 0xF1))
    run.packet(e + 385, counter_packet(11, 0, [64] * 8, 0xF2))
    run.packet(e + 394, read_packet(REG_DROPS, 0xF3))

    # words at e - 1 and e + 359 are kept and the word at e + 351 is dropped
    for a in range(2, e + 360, SLOT):
        run.arrive(a, uniform(rng, 0.5))
    for a in (e + 369, e + 377, e + 386):
        run.arrive(a, uniform(rng, 0.5))

    # second BIST, with words at e2 (dropped) and e2 + 352 (kept)
    e2 = e + 520
    for a in range(e + 402, e2 - 16, SLOT):
        run.arrive(a, uniform(rng, 0.5))
    run.packet(e2 - 10, write_packet(REG_DROPS, 0, 0xE0))
    run.packet(e2 - 3, read_packet(REG_STATUS, 0xE1))
    run.packet(e2 - 2, write_packet(REG_CONTROL, 1, 0xE2))
    run.packet(e2 - 1, read_packet(REG_STATUS, 0xE3))
    for a in list(range(e2 - 8, e2 + 360, SLOT)) + list(range(e2 + 392, e2 + 416, SLOT)):
        run.arrive(a, uniform(rng, 0.5))
    run.packet(e2 + 383, counter_packet(20, 1, [80] * 8, 0xE6))
    run.packet(e2 + 384, counter_packet(21, 1, [80] * 8, 0xE7))
    run.packet(e2 + 387, read_packet(REG_DROPS, 0xE4))
    run.packet(e2 + 388, read_packet(REG_STATUS, 0xE5))
    run.until(e2 + 420)

    model, outputs = simulate(run)
    no_spacing_drops(model)
    found = local_responses(run, outputs)
    for tag, status, data in ((0x64, STATUS_DONE, 0), (101, STATUS_BUSY, 0), (103, STATUS_BUSY, 0),
                              (104, STATUS_BUSY, 0), (105, STATUS_DONE, 0), (0x6B, STATUS_DONE, 1),
                              (0x7F, STATUS_BUSY, 0), (0x89, STATUS_BUSY, 0), (0xCE, STATUS_DONE, 0),
                              (0xD0, STATUS_DONE, 1),
                              (0xF0, STATUS_DONE, 1), (0xF1, STATUS_DONE, 2), (0xF2, STATUS_DONE, 0),
                              (0xF3, STATUS_DONE, 44), (0xE1, STATUS_DONE, 2), (0xE2, STATUS_DONE, 0),
                              (0xE3, STATUS_DONE, 1), (0xE4, STATUS_DONE, 44), (0xE5, STATUS_DONE, 2),
                              (0xE6, STATUS_BUSY, 0), (0xE7, STATUS_DONE, 0)):
        expect_response(found, None, tag, status, data)
    starts = [event["cycle"] for event in model.trace.events["bist_started"]]
    require(starts == [e, e2], f"BIST starts in cycles {starts}")
    drops = [event["cycle"] for event in model.trace.events["bist_drop"]]
    require(drops[0] == e + 7 and e + 351 in drops and e + 359 not in drops, "first BIST drops the wrong words")
    require(e2 in drops and e2 + 352 not in drops, "second BIST drops the wrong words")
    notes.append(f"BIST in cycles {e} and {e2}, {len(drops)} words dropped")
    return run, outputs, notes


# counters at 0 and at the ceiling
def counters(rng):
    run = Run("counters")
    notes = []

    # Each input holds a saturated VOQ against one a weight lower. Arrivals at the ceiling are
    # interleaved with its grants, and then it drains until the input moves, so the time of the
    # move shows the exact count.
    ceiling = {4: (1, 2, 1), 9: (3, 4, 3), 13: (9, 8, 9), 26: (30, 31, 30), 29: (5, 6, 6), 30: (2, 3, 3)}
    run.packet(0, counter_packet(4, 0, [0, COUNT_MAX, 16352, 0, 0, 0, 0, 0], 0x04))
    run.packet(5, counter_packet(9, 0, [0, 0, 0, 16380, 16352, 0, 0, 0], 0x09))
    run.packet(8, counter_packet(12, 2, [16, 17, 0, 0, 0, 0, 0, 0], 0x0C))
    run.packet(22, counter_packet(26, 3, [0, 0, 0, 0, 0, 0, COUNT_MAX, 16352], 0x1A))
    run.packet(26, counter_packet(13, 1, [16352, COUNT_MAX - 1, 0, 0, 0, 0, 0, 0], 0x0D))
    run.packet(46, counter_packet(29, 0, [0, 0, 0, 0, 0, COUNT_MAX, COUNT_MAX, 0], 0x1D))
    run.packet(60, counter_packet(30, 0, [0, 0, COUNT_MAX, COUNT_MAX - 2, 0, 0, 0, 0], 0x1E))
    for k, a in enumerate(list(range(17, 140, SLOT)) + list(range(147, 260, SLOT))):
        pairs = [(4, 1)]
        if k < 6 or k % 2:
            pairs.append((9, 3))
        if k % 4 != 3:
            pairs.append((13, 9))
        if k % 3:
            pairs.append((26, 30))
        if a >= 100:
            pairs.extend([(29, 6), (30, 3)])

        # (20, 20) drained and granted on, then competitors for output 20
        if a == 65:
            pairs.extend([(20, 20), (25, 26)])
        run.arrive(a, pairs)
    run.arrive(297, [(21, 20)])
    run.arrive(601, [(17, 20)])
    for a in range(305, 1000, SLOT):
        if a != 601:
            run.arrive(a, [(24, (a // 8) % 32)] if a % 3 else [])
    run.until(1000)

    model, outputs = simulate(run)
    no_spacing_drops(model)
    grants = local_grants(run, outputs)
    ceilings = {(event["row"], event["output"]) for event in model.trace.events.get("ceiling", [])}
    for i, (full, lower, saturated) in ceiling.items():
        require((i, saturated) in ceilings, f"({i}, {saturated}) does not reach the ceiling")
        move = granted(grants, i, lower)
        require(move and granted(grants, i, full), f"input {i} never moves from output {full} to {lower}")
        notes.append(f"input {i} granted output {full} {len(granted(grants, i, full))} times, "
                     f"output {lower} from cycle {move[0]}")
    require(granted(grants, 12, 17) and granted(grants, 12, 17)[0] < min(granted(grants, 12, 16) or [1 << 30]),
            "count 17 does not outweigh count 16")
    drained = [g for g in granted(grants, 20, 20)]
    require(len(drained) > 4, "(20, 20) is not granted while empty")
    taken = granted(grants, 21, 20)
    require(taken, "input 21 never takes output 20 from the earlier row 20 of its own step")
    notes.append(f"input 21 takes output 20 from the empty (20, 20), held at an unchanged weight by the "
                 f"earlier row 20 of its step, in cycle {taken[0]}")
    notes.append(sensitive(run, outputs, Faults(drop_on_any_refresh=True), "a drop after any refresh"))
    notes.append(sensitive(run, outputs, Faults(wrap=True), "counts without floor and ceiling"))
    notes.append(sensitive(run, outputs, Faults(netting=True), "one clamp after the net change"))
    return run, outputs, notes


# matching under fast-changing weights
def matching(rng):
    run = Run("matching")
    notes = []
    length = 3600
    phase = 5
    for a in range(phase, length, SLOT):
        run.arrive(a, uniform(rng, 0.5))

    cycle = 2
    tag = 0
    while cycle < length - 40:
        while run.busy(cycle):
            cycle += 1
        row = (cycle + 4) % PORTS
        style = rng.randrange(4)
        if style == 0:
            counts = [rng.randrange(COUNT_MAX + 1) for _ in range(8)]
        elif style == 1:
            counts = [rng.randrange(16 * 64) for _ in range(8)]
        elif style == 2:
            counts = [0] * 8
            counts[rng.randrange(8)] = rng.randrange(8000, COUNT_MAX + 1)
        else:
            counts = [rng.choice([0, 16, 17, 4000, 4001]) for _ in range(8)]
        run.packet(cycle, counter_packet(row, rng.randrange(4), counts, tag & 0xFF))
        tag += 1
        cycle += 3
    run.until(length)

    model, outputs = simulate(run)
    stats = model.stats
    require(min(stats.commits) >= 20, f"commits by engine {stats.commits}")
    coverage = [len(moved) for moved in stats.committed_moves]
    require(min(coverage) == PORTS, f"inputs moved in committed candidates by engine {coverage}")
    notes.append(f"commits by engine {stats.commits}")
    notes.append("every input moves in a committed candidate of every engine")
    return run, outputs, notes


def write_soon(run, cycle, row, group, counts, tag):
    """Counter write from cycle on; returns the first cycle in which the next one is accepted."""
    while run.busy(cycle):
        cycle += 1
    run.packet(cycle, counter_packet(row, group, counts, tag))
    update = cycle + 4 + (row - cycle - 4) % PORTS
    return update - 1


# an input that moves in both passes of the first engine to commit
def second_moves(run, engines, window_index):
    """Input r takes output t in the last step of pass 1 of engine k's window and output x in the
    last step of pass 2. Engine k is then the earliest to see both moves, so its candidate alone
    carries the second move when it is judged."""
    plan = []
    cycle = 1
    for k in engines:
        j = k % 4
        r, holder = (4 + 8 * k) % PORTS, (30 + 8 * k) % PORTS
        cycle = write_soon(run, cycle, holder, j, [COUNT_MAX] + [0] * 7, 0x80 | k)
        plan.append((k, j, r))
    writes = []
    for k, j, r in plan:
        window = 8 + 8 * k + 64 * window_index
        writes += [(window + 28, r, j, [11200, 0, 0, 0, 8000, 0, 0, 0], 0xA0 | k),
                   (window + 60, r, j, [11200, 0, 0, 0, 8000, 11200, 0, 0], 0xB0 | k)]
    last = cycle
    for update, row, group, counts, tag in sorted(writes):
        require(update % PORTS == row, f"update {update} is not of row {row}")
        n = max(last, update - PORTS + 1)
        while run.busy(n):
            n += 1
        require(n <= update - 4, f"no cycle for the write applied in {update}")
        run.packet(n, counter_packet(row, group, counts, tag))
        last = update - 1
    return plan


def moves(rng):
    run = Run("moves")
    notes = []
    rounds = []
    for engines in ((0, 1, 2, 3), (4, 5, 6, 7)):
        plan = second_moves(run, engines, 4)
        zero = run.zero
        run.until(8 + 8 * max(engines) + 64 * 4 + 120)
        rounds.append((zero, plan))
        if engines[0] == 0:
            run.reset(3)
    run.until(run.bench(0) - run.zero + 8 + 8 * 7 + 64 * 4 + 130)

    model, outputs = simulate(run)
    commits = model.trace.events["commit"]
    for core, (zero, plan) in zip(model.cores, rounds):
        grants = local_grants(run, outputs, zero)
        for k, j, r in plan:
            window = 8 + 8 * k + 64 * 4
            first = granted(grants, r, 8 * j + 5)
            require(first and first[0] == window + 76, f"engine {k}: input {r} reaches output {8 * j + 5} "
                    f"in cycle {first[0] if first else None}, not {window + 76}")
            require(granted(grants, r, 8 * j + 4), f"engine {k}: input {r} never holds output {8 * j + 4}")
        notes.append(f"second moves of inputs {[p[2] for p in plan]} committed first by engines "
                     f"{[p[0] for p in plan]}")
    require(len(commits) >= 16, f"only {len(commits)} commits")
    return run, outputs, notes


# design-review cases
def review_r8(run, start):
    """(5, 10) is in the match when (4, 10) rises in the last step of an engine-0 window."""
    run.packet(start, counter_packet(5, 1, [0, 0, 800, 0, 0, 0, 0, 0], 0x58))
    window = 8 + 64 * ((start + 400) // 64)
    update = window + 60
    run.packet(update - 10, counter_packet(4, 1, [0, 0, 1600, 0, 0, 0, 0, 0], 0x48))
    return update


def review_run(competitor, offset, probe):
    run = Run("review")
    r8 = review_r8(run, 4)
    r2_start = r8 + 60
    run.arrive(r2_start + 1, [(2, 5), (10, 12)])
    a = r2_start + 200 + offset + 1
    run.arrive(a, [(competitor, 5)])
    if probe is None:
        run.until(a + 300)
        return run, r8, None
    run.arrive(probe, [(2, 5)])

    # arrival strobe in the grant-strobe cycle for a drained pair: row 10 is updated 6 cycles later
    same = probe + 40
    same += (4 - same) % 32
    run.arrive(same, [(10, 12)])
    run.arrive(same - 9, [(11, 12)])
    run.until(same + 400)
    return run, r8, same


def review(rng):
    notes = []
    best = None
    for competitor in (9, 1, 17, 25):
        for offset in range(0, 64, 8):
            run, r8, _ = review_run(competitor, offset, None)
            _, outputs = simulate(run)
            last = granted(local_grants(run, outputs), 2, 5)[-1]

            # R2 needs the last two grants of (2, 5) alone in the window of a row-2 update
            update = next((u for u in range(last, last + 64) if u % PORTS == 2 and last - 14 < u - 32 <= last - 6),
                          None)
            if update is None:
                continue
            for probe in range(last + 1, update - 2):
                if probe - (200 + offset + r8 + 61) < SLOT:
                    continue
                run, r8, same = review_run(competitor, offset, probe)
                try:
                    model, outputs = simulate(run)
                except ModelError:
                    continue
                pattern = [x for x in model.trace.events.get("floor_then_arrival", [])
                           if (x["row"], x["output"]) == (2, 5) and x["events"].endswith("gga")
                           and x["base"] == 0 and x["events"].count("g") == 2]
                if pattern:
                    best = (run, model, outputs, pattern[0], same, competitor)
                    break
            if best:
                break
        if best:
            break
    require(best is not None, "no timing gives the R2 sequence")
    run, model, outputs, pattern, same, competitor = best
    events = model.trace.events
    no_spacing_drops(model)
    notes.append(f"R2: input {competitor} takes output 5; the update of row 2 in cycle {pattern['cycle']} "
                 f"applies '{pattern['events']}' to 0 and reads 1")
    notes.append(sensitive(run, outputs, Faults(netting=True), "R2 netting before the floor"))

    skipped = [x for x in events.get("refresh_skipped", []) if (x["row"], x["output"]) == (5, 10)]
    require(any(x["step"] == 15 for x in skipped), "R8: no skipped refresh in the last step of a window")
    notes.append(f"R8: row 5 refresh of output 10 skipped in {len(skipped)} steps, first in cycle {skipped[0]['cycle']}")
    notes.append(sensitive(run, outputs, Faults(refresh_after_take=True), "R8 refresh after a take"))

    rises = [x for x in events.get("own_output_rises", []) if (x["row"], x["output"]) == (10, 12)]
    require(rises, "R6: input 10 never sees its own output rise from hw 0")
    notes.append(f"R6: input 10 holds output 12 at hw 0 with w = 1 in {len(rises)} steps")
    notes.append(sensitive(run, outputs, Faults(stale_present=True, skip_checks=True), "R6 own output taken"))

    same_cycle = [x for x in events.get("same_cycle_events", []) if (x["row"], x["output"]) == (10, 12)]
    require(same_cycle and same_cycle[0]["entered"] == same + 2, "no grant and arrival of (10, 12) enter together")
    notes.append(f"grant and arrival of (10, 12) enter the history together in cycle {same + 2}")
    notes.append(sensitive(run, outputs, Faults(arrival_first=True), "arrival before grant"))
    return run, outputs, notes


# long random run
def random_run(rng):
    run = Run("random")
    notes = []
    length = 8000
    cycle = 1
    phase = 1
    segments = []
    while cycle < length - 200:
        span = rng.randrange(300, 900)
        load = rng.choice([0.05, 0.3, 0.6, 0.9, 1.0])
        hot = rng.random() < 0.3
        outputs = range(PORTS) if not hot else rng.sample(range(PORTS), 4)
        end = min(cycle + span, length - 100)
        segments.append((cycle, end, phase, load, hot))
        traffic(run, rng, cycle, end, phase, load, outputs=outputs)
        last = cycle + (phase - cycle) % SLOT
        while last + SLOT < end:
            last += SLOT
        phase = rng.randrange(SLOT)
        cycle = last + SLOT + (phase - last - SLOT) % SLOT
    traffic(run, rng, cycle, length - 50, phase, 0.5)

    for n in range(30, length - 40, 23):
        if rng.random() < 0.5 or any(start - 40 <= n <= start + 10 for start in (2500, 6100)):
            continue
        n = free_cycle(run, n)
        choice = rng.randrange(10)
        tag = rng.getrandbits(8)
        if choice < 4:
            row = rng.randrange(PORTS)
            run.packet(n, counter_packet(row, rng.randrange(4), [rng.randrange(COUNT_MAX + 1) >> rng.randrange(8)
                                                                  for _ in range(8)], tag))
        elif choice < 6:
            run.packet(n, read_packet(rng.randrange(3), tag))
        elif choice == 6:
            run.packet(n, write_packet(REG_DROPS, 0, tag))
        elif choice == 7:
            run.packet(n, write_packet(rng.randrange(64), rng.getrandbits(32) & ~1, tag))
        elif choice == 8:
            run.packet(n, none_packet(tag))
        else:
            n2 = free_cycle(run, n + 1)
            run.packet(n2, read_packet(REG_STATUS, tag))
    run.packet(free_cycle(run, 2500), write_packet(REG_CONTROL, 1, 0xB1))
    run.packet(free_cycle(run, 6100), write_packet(REG_CONTROL, 1, 0xB2))
    for n in range(2200, length, 300):
        run.packet(free_cycle(run, n), read_packet(REG_DROPS, n & 0xFF))
    for n in range(0, length, 53):
        run.junk(n, rng.getrandbits(192))
    run.until(length)

    model, outputs = simulate(run)
    require(len(model.trace.events.get("bist_started", [])) == 2, "the BIST does not start twice")
    require(len(model.trace.events.get("counter_accepted", [])) > 20, "few counter writes are accepted")
    require(all(model.accepted_moves()), "an engine accepts no move")
    notes.append(f"{len(segments)} load segments, {len(model.trace.events['counter_accepted'])} counter writes")
    notes.append(f"commits by engine {model.stats.commits}")
    return run, outputs, notes


# arrival spacing and response queue limits
def spacing(rng):
    run = Run("spacing")
    notes = []
    a = 1
    for gap in (8, 7, 1, 2, 9, 8, 3, 4, 5, 6, 7, 8, 16, 8, 1, 1, 1, 1, 1, 1, 1, 1, 10):
        run.arrive(a, uniform(rng, 0.7))
        a += gap
    for n in range(a, a + 160):
        run.arrive(n, uniform(rng, 0.7))
    a += 170
    run.packet(a, read_packet(REG_DROPS, 0x01))
    run.packet(a + 1, write_packet(REG_DROPS, 0, 0x02))
    run.packet(a + 4, read_packet(REG_DROPS, 0x03))

    # packets in every cycle overfill the response queue
    burst = a + 20
    tags = []
    for n in range(burst, burst + 120):
        tag = n & 0xFF
        run.packet(n, read_packet(REG_DROPS, tag) if n % 3 else counter_packet(n % PORTS, 0, [50] * 8, tag))
        tags.append(tag)
    for n in range(burst + 130, burst + 400, SLOT):
        run.arrive(n, uniform(rng, 0.7))
    run.packet(burst + 405, read_packet(REG_DROPS, 0xEE))
    run.until(burst + 440)

    model, outputs = simulate(run)
    require(model.trace.has("spacing_drop"), "no word is dropped for spacing")
    discarded = model.trace.events.get("packet_discarded", [])
    require(discarded, "the response queue never fills")
    found = local_responses(run, outputs)
    notes.append(f"{len(model.trace.events['spacing_drop'])} words dropped for spacing")
    notes.append(f"{len(discarded)} packets discarded at a full queue, first in cycle {discarded[0]['cycle']}")
    notes.append(f"{len(found)} responses")
    return run, outputs, notes


# counts held at the ceiling by arrivals alone
def ceiling(rng):
    """The holder keeps a shared output at the ceiling. The waiting input holds its own output near
    the ceiling and gets arrivals for the shared one, which it cannot take. Once the holder's row
    is written to 0, the waiting input takes the shared output, and the grants it needs before it
    moves back to its own output show the count that the arrivals left."""
    run = Run("ceiling")
    notes = []

    # holder, waiting input, shared output, own output, start count, words of each period with an arrival
    plans = [(3, 5, 6, 1, COUNT_MAX, 4, {0}), (10, 14, 12, 9, COUNT_MAX, 4, {1, 2}),
             (17, 23, 20, 19, COUNT_MAX - 2, 1, {0}), (26, 31, 28, 30, COUNT_MAX - 1, 5, {0, 3})]
    phase = 7
    hold_end = 1000

    # holders first, so that every engine's seed has them before the waiting inputs' counts
    cycle = 1
    for holder, _, shared, _, _, _, _ in plans:
        counts = [0] * 8
        counts[shared % 8] = COUNT_MAX
        cycle = write_soon(run, cycle, holder, shared // 8, counts, holder)
    cycle = max(cycle, 300)
    for _, waiting, shared, own, start, _, _ in plans:
        counts = [0] * 8
        counts[shared % 8] = start
        counts[own % 8] = COUNT_MAX
        cycle = write_soon(run, cycle, waiting, shared // 8, counts, waiting)
    arrivals_start = cycle + 8

    # Arrivals keep the holders at the ceiling against their grants, and the waiting VOQs there
    # alone. A word has one field for each input, so the own output of a waiting input drains in
    # the words that carry its shared one.
    for a in range(phase, hold_end, SLOT):
        pairs = [(holder, shared) for holder, _, shared, _, _, _, _ in plans]
        word = (a - phase) // SLOT
        for _, waiting, shared, own, _, period, offsets in plans:
            if a >= arrivals_start and word % period in offsets:
                pairs.append((waiting, shared))
            else:
                pairs.append((waiting, own))
        run.arrive(a, pairs)

    cycle = hold_end
    for holder, _, shared, _, _, _, _ in plans:
        cycle = write_soon(run, cycle, holder, shared // 8, [0] * 8, 0x80 | holder)
    run.until(hold_end + 1000)

    model, outputs = simulate(run)
    no_spacing_drops(model)
    grants = local_grants(run, outputs)
    ceilings = {}
    for event in model.trace.events.get("ceiling", []):
        key = (event["row"], event["output"])
        ceilings[key] = ceilings.get(key, 0) + 1
    for holder, waiting, shared, own, _, _, _ in plans:
        require(ceilings.get((waiting, shared), 0) >= 4, f"({waiting}, {shared}) reaches the ceiling "
                f"{ceilings.get((waiting, shared), 0)} times")
        require(ceilings.get((holder, shared), 0) >= 4, f"({holder}, {shared}) is not kept at the ceiling")
        taken = granted(grants, waiting, shared)
        require(taken and taken[0] > hold_end, f"input {waiting} takes output {shared} in cycle "
                f"{taken[0] if taken else None}, not after cycle {hold_end}")
        require(granted(grants, waiting, own) and granted(grants, waiting, own)[0] < arrivals_start,
                f"input {waiting} does not hold output {own} before its arrivals")
        back = [g for g in granted(grants, waiting, own) if g > taken[0]]
        require(back, f"input {waiting} never moves back to output {own}")
        notes.append(f"({waiting}, {shared}) at the ceiling in {ceilings[(waiting, shared)]} updates, granted "
                     f"{len([g for g in taken if g < back[0]])} times from cycle {taken[0]} before input "
                     f"{waiting} moves back to output {own}")
    notes.append(sensitive(run, outputs, Faults(wrap=True), "counts without floor and ceiling"))
    return run, outputs, notes


# resets and BIST restarts around traffic
def restart(rng):
    run = Run("restart")
    notes = []

    # full load on outputs 16 to 31 up to a one-cycle reset, so that seeds and history are full
    for a in range(2, 402, SLOT):
        run.arrive(a, [(i, 16 + o % 16) for i, o in permutation(rng)][:16])
    loaded = run.zero
    run.reset(1, at=403)

    # quiet traffic on outputs 0 to 15, which fills the history again from cycle 0
    quiet = [(0, 1, 2), (8, 7, 7), (16, 12, 3), (24, 30, 14), (96, 21, 9)]
    for a, i, o in quiet:
        run.arrive(a, [(i, o)])
    run.packet(3, read_packet(REG_STATUS, 0x03))
    write_soon(run, 40, 4, 0, [0, 5000, 0, 0, 0, 0, 0, 0], 0x04)

    # a BIST, a second start while it runs, and status at the end of the first
    e1 = 200
    run.packet(e1, write_packet(REG_CONTROL, 1, 0x10))
    run.packet(e1 + 40, write_packet(REG_CONTROL, 1, 0x11))
    run.packet(e1 + 41, read_packet(REG_STATUS, 0x12))
    run.packet(e1 + 385, read_packet(REG_STATUS, 0x13))
    run.packet(e1 + 386, read_packet(REG_STATUS, 0x14))

    # a BIST reset in its march
    e2 = e1 + 480
    run.packet(e2, write_packet(REG_CONTROL, 1, 0x20))
    run.packet(e2 + 97, read_packet(REG_STATUS, 0x21))
    quiet_zero = run.zero
    run.reset(3, at=e2 + 100)

    # a new BIST after the reset, with counts to clear before it
    run.packet(2, read_packet(REG_STATUS, 0x30))
    write_soon(run, 10, 4, 0, [0, 5000, 0, 0, 0, 0, 0, 0], 0x31)
    for a in range(5, 120, SLOT):
        run.arrive(a, [(i, i % 16) for i in range(16, 24)])
    e3 = 150
    run.packet(e3, write_packet(REG_CONTROL, 1, 0x32))
    run.packet(e3 + 300, write_packet(REG_CONTROL, 1, 0x33))
    run.packet(e3 + 385, read_packet(REG_STATUS, 0x34))
    run.packet(e3 + 386, read_packet(REG_STATUS, 0x35))

    # one arrival for a rival of the cleared (4, 1)
    rival = e3 + 400
    run.arrive(rival, [(9, 1)])
    run.until(rival + 300)

    # a heavy pair on every input
    cycle = rival + 300
    heavy = permutation(rng)
    left = list(heavy)
    while left:
        row, output = min(left, key=lambda pair: (pair[0] - cycle - 4) % PORTS)
        left.remove((row, output))
        counts = [0] * 8
        counts[output % 8] = 12000
        cycle = write_soon(run, cycle, row, output // 8, counts, 0x40 | row)
    rival_zero = run.zero
    run.until(cycle + 200)
    run.reset(3)

    # A BIST started in cycle 0 holds the rows, so no row refresh rewrites the pair-weight table before
    # its clearing pass. The first candidate after the hold holds a single cell and commits only if the
    # reset left every entry at 0.
    e4 = 2
    run.packet(e4 - 2, write_packet(REG_CONTROL, 1, 0x60))
    light = e4 + BIST_HOLD_LAST - 1
    run.arrive(light, [(5, 9)])
    run.until(light + 120)

    model, outputs = simulate(run)
    no_spacing_drops(model)
    found = local_responses(run, outputs, quiet_zero)
    expect_response(found, 7, 0x03, STATUS_DONE, 0)
    expect_response(found, None, 0x10, STATUS_DONE, 0)
    expect_response(found, None, 0x11, STATUS_BUSY, 0)
    expect_response(found, None, 0x12, STATUS_DONE, 1)
    expect_response(found, None, 0x13, STATUS_DONE, 1)
    expect_response(found, None, 0x14, STATUS_DONE, 2)
    expect_response(found, None, 0x20, STATUS_DONE, 0)
    expect_response(found, None, 0x21, STATUS_DONE, 1)
    found = local_responses(run, outputs, rival_zero)
    expect_response(found, None, 0x30, STATUS_DONE, 0)
    expect_response(found, None, 0x32, STATUS_DONE, 0)
    expect_response(found, None, 0x33, STATUS_BUSY, 0)
    expect_response(found, None, 0x34, STATUS_DONE, 1)
    expect_response(found, None, 0x35, STATUS_DONE, 2)
    starts = len(model.trace.events.get("bist_started", []))
    require(starts == 4, f"{starts} BIST starts")

    before = local_grants(run, outputs, loaded)
    full = sum(1 for g, h in before.items() if g < 400 and h.count(None) <= 19)
    require(full > 10, f"only {full} grant words before the one-cycle reset carry 13 grants or more")
    after = {g: h for g, h in local_grants(run, outputs, quiet_zero).items() if g < e2 + 100}
    stale = [(g, o) for g, h in after.items() for o in range(16, PORTS) if h[o] is not None]
    require(not stale, f"outputs of before the one-cycle reset granted after it: {stale[:4]}")
    for a, i, o in quiet:
        require(granted(after, i, o), f"the arrival of cycle {a} for ({i}, {o}) is not granted")
    require(granted(after, 4, 1), "the counter write of (4, 1) is not granted before the first BIST")
    notes.append(f"{full} grant words of 13 grants or more before the one-cycle reset, "
                 f"only the {len(quiet)} quiet arrivals granted after it")

    grants = {g: h for g, h in local_grants(run, outputs, rival_zero).items() if g < rival + 300}
    require(granted(grants, 4, 1) and granted(grants, 4, 1)[0] < e3, f"(4, 1) is not granted before the BIST of {e3}")
    taken = granted(grants, 9, 1)
    require(taken and taken[0] > rival, "input 9 does not take output 1 after the BIST clears (4, 1)")
    notes.append(f"input 9 takes output 1 from the cleared (4, 1) in cycle {taken[0]}")

    previous = model.cores[-2]
    require(previous.match == [i for i, _ in sorted(heavy, key=lambda pair: pair[1])],
            "the heavy pairs are not the committed match at the last reset")
    require(all(previous.table), f"pair-weight table entries at the last reset: {previous.table}")
    found = local_responses(run, outputs)
    expect_response(found, 5, 0x60, STATUS_DONE, 0)
    update = next(u for u in range(light + 3, light + 3 + PORTS) if u % PORTS == 5)
    window = next(u for u in range(8, update, SLOT) if u + 60 <= update <= u + 63)
    grants = local_grants(run, outputs)
    first = granted(grants, 5, 9)
    require(first and first[0] == window + 76, f"the single cell of (5, 9) is granted from cycle "
            f"{first[0] if first else None}, not {window + 76}")
    require(not any(i is not None for g, h in grants.items() if g < first[0] for i in h),
            "a grant before the single cell")
    notes.append(f"every table entry loaded at the last reset; the single cell of (5, 9) is granted from cycle "
                 f"{first[0]}, the first commit of window {window}")
    notes.append(sensitive(run, outputs, Faults(table_kept=True), "a pair-weight table kept through reset"))
    return run, outputs, notes


CASES = {
    "workload": workload,
    "reset": reset,
    "config": config,
    "bist": bist,
    "counters": counters,
    "matching": matching,
    "moves": moves,
    "review": review,
    "random": random_run,
    "spacing": spacing,
    "ceiling": ceiling,
    "restart": restart,
}


def main():
    parser = argparse.ArgumentParser(description="generate the sch_top testbench cases")
    parser.add_argument("names", nargs="*", help="cases to generate (default: all)")
    parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases"))
    args = parser.parse_args()
    names = args.names or list(CASES)
    failed = False
    for name in names:
        rng = random.Random(f"sch_top {name}")
        try:
            run, outputs, notes = CASES[name](rng)
            sizes = write_case(args.out, run, outputs, COMMAND)
        except (CaseError, ModelError, ValueError) as error:
            print(f"{name}: FAILED: {error}")
            failed = True
            continue
        print(f"{name}: {len(run.inputs)} cycles, files {sizes['stim'] // 1024} + {sizes['exp'] // 1024} kB")
        for note in notes:
            print(f"  {note}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
