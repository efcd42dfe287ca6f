#!/usr/bin/env python3
"""Reference model tests."""

import glob
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import pytest  # noqa: E402
import store_queue_model as model  # noqa: E402

SCENARIOS = sorted(glob.glob(os.path.join(ROOT, "tests", "cases", "model_*.txt")))


def test_age_order():
    assert model.is_older(0, 1)
    assert model.is_older(0, 511)
    assert not model.is_older(0, 512)
    assert not model.is_older(5, 5)
    assert model.is_older(1020, 285)
    assert not model.is_older(285, 1020)
    assert model.at_or_after(3, 3)
    assert model.at_or_after(2, 1020)
    assert not model.at_or_after(1020, 2)


@pytest.mark.parametrize("byte_bits, index_0, index_1", [
    ([17], 0x01, 0x00),
    ([16], 0x00, 0x02),
    ([11], 0x40, 0x00),
    ([4], 0x01, 0x01),
    ([4, 17], 0x00, 0x01),
    ([10, 11], 0x00, 0x40),
    ([18, 43], 0x00, 0x00),
])
def test_filter_index(byte_bits, index_0, index_1):
    address = sum(1 << (bit - 3) for bit in byte_bits)
    assert model.filter_index(address, 0) == index_0
    assert model.filter_index(address, 1) == index_1


@pytest.mark.parametrize("path", SCENARIOS, ids=[os.path.basename(path) for path in SCENARIOS])
def test_scenario(path):
    with open(path, encoding="utf-8") as trace:
        problems = model.run_trace(trace.read())
    assert not problems, "\n".join(problems)


def random_trace(seed, edges=3000, wrong_answers=0):
    """Legal random traffic with one rst_n pulse, answered from the model's own allowed sets."""
    generator = random.Random(seed)
    queue = model.StoreQueueModel()
    queue.start_edge(0, rst_low=True)
    queue.end_edge()
    addresses = [0x40, 0x48, 0x100, 0x108, 0x8040]
    next_age = 0
    accepted = []
    without_data = []
    committed = 0
    wrong_left = wrong_answers
    watermark_edge = generator.randrange(50, 500)
    reset_start = generator.randrange(edges // 2, edges // 2 + 200)
    reset_end = reset_start + generator.randrange(1, 5)
    for edge in range(1, edges):
        queue.start_edge(edge, rst_low=reset_start <= edge < reset_end)

        # Only the drain handshake of the first reset edge counts, and the core starts again empty
        if queue.in_reset:
            pending = queue.undrained()
            if queue.first_reset_edge and pending and pending[0].data_edge is not None \
                    and pending[0].data_edge < edge and pending[0].commit_edge < edge:
                queue.drain(pending[0].address, pending[0].mask, pending[0].data)
            accepted = []
            without_data = []
            committed = 0
            queue.end_edge()
            continue
        for pipe in (0, 1):
            if generator.random() < 0.5:
                load = queue.load(pipe, generator.choice(addresses), generator.choice([0x01, 0x0f, 0xff]),
                                  (next_age - generator.randrange(0, 4)) % model.AGE_MODULO)
                allowed = sorted(load.allowed)
                load.observed = generator.choice(allowed)

                # The first reset edge cuts the answers still due
                if edge == reset_start:
                    load.observed = model.NONE
                elif edge < reset_start < edge + model.ANSWER_DELAY and load.observed.startswith(model.PROBE):
                    load.observed = f"{model.PROBE}>{model.NONE}"
                if wrong_left and load.observed.startswith(model.HIT):
                    load.observed = model.hit_token(0xdead)
                    wrong_left -= 1
        if without_data and generator.random() < 0.6:
            queue.store_data(without_data.pop(0), generator.getrandbits(64))
        if edge != queue.first_edge and len(accepted) - committed < 40 and generator.random() < 0.6:
            queue.store(generator.choice(addresses), generator.choice([0x01, 0x0f, 0xf0, 0xff]), next_age)
            accepted.append(next_age)
            without_data.append(next_age)
            next_age = (next_age + 1) % model.AGE_MODULO
        if committed < len(accepted) - 1 and generator.random() < 0.3:
            committed = generator.randrange(committed + 1, len(accepted))
            queue.retire(accepted[committed - 1])
        elif committed < len(accepted) - 4 and generator.random() < 0.02:
            cut = generator.randrange(committed + 1, len(accepted))
            queue.squash(accepted[cut])
            next_age = accepted[cut]
            without_data = without_data[:max(0, len(without_data) - (len(accepted) - cut))]
            del accepted[cut:]
        pending = queue.undrained()
        if pending and pending[0].data_edge is not None and pending[0].data_edge < edge \
                and pending[0].commit_edge < edge and generator.random() < 0.7:
            queue.drain(pending[0].address, pending[0].mask, pending[0].data)
        if edge == watermark_edge:
            queue.set_watermark(generator.randrange(0, 8))
        queue.end_edge()
    queue.finish()
    return queue


def squash_walk(stored, committed, drains_after, probes_until, loads_until, watermark=None, late_probe=None):
    """Squash every store after the oldest committed ones, at the edge that commits them.

    Store k takes bank and set k % 64 and address bits 10:9 at k // 64, as in the testbench case
    squash_longest_walk, apart from the oldest squashed store, which takes bits 10:9 at 3 as no
    store among the first 192 does. A load searches its address at every edge after the squash
    and answers PROBE up to probes_until edges after it, then MISS, and PROBE again late_probe
    edges after it.
    """
    queue = model.StoreQueueModel(l1_depth=16)
    queue.start_edge(0, rst_low=True)
    queue.end_edge()
    addresses = [(index % 64) | ((3 if index == committed else index // 64) << 6) for index in range(stored)]
    squash_edge = stored + 12
    drains = {squash_edge + after: age for age, after in enumerate(drains_after)}
    datas = [0x1000 + age for age in range(stored)]
    for edge in range(1, squash_edge + loads_until + 1):
        queue.start_edge(edge)
        if squash_edge < edge:
            after = edge - squash_edge
            observed = f"{model.PROBE}>{model.MISS}" if after <= probes_until or after == late_probe else model.MISS
            queue.load(0, addresses[committed], 0xff, committed, observed=observed)
        if edge == 2 and watermark is not None:
            queue.set_watermark(watermark)
        if 3 <= edge < 3 + stored:
            queue.store(addresses[edge - 3], 0xff, edge - 3)
        if 4 <= edge < 4 + stored:
            queue.store_data(edge - 4, datas[edge - 4])
        if edge == squash_edge:
            if committed:
                queue.retire(committed - 1)
            queue.squash(committed)
        if edge in drains:
            age = drains[edge]
            queue.drain(addresses[age], 0xff, datas[age])
        queue.end_edge()
    queue.finish()
    return queue, squash_edge


# Drain handshakes of the testbench case squash_longest_walk, in edges after the squash, and the
# last edge at which its load on the oldest squashed store answered PROBE
LONGEST_WALK_DRAINS = [7, 10, 12, 13] + [16 + 3 * index for index in range(92)]
LONGEST_WALK_LAST_PROBE = 284


def test_longest_walk():
    queue, squash_edge = squash_walk(208, 96, LONGEST_WALK_DRAINS, LONGEST_WALK_LAST_PROBE, 300)
    assert not queue.input_errors, queue.input_errors[:5]
    assert not queue.errors, queue.errors[:5]
    last = next(load for load in queue.finished_loads if load.edge == squash_edge + LONGEST_WALK_LAST_PROBE)
    assert f"{model.PROBE}>{model.MISS}" in last.allowed_final


def test_longest_walk_late_probe_found():
    queue, squash_edge = squash_walk(208, 96, LONGEST_WALK_DRAINS, LONGEST_WALK_LAST_PROBE, 300,
                                     late_probe=model.LONGEST_WALK + 2)
    assert len(queue.errors) == 1, queue.errors


@pytest.mark.parametrize("records", [9, 24])
def test_idle_walk_end(records):
    """With no drain, a walk of n records frees its last way at S + n + 2."""
    queue, squash_edge = squash_walk(records, 0, [], records + 1, 40, watermark=0)
    assert not queue.errors, queue.errors[:5]
    queue, squash_edge = squash_walk(records, 0, [], records + 1, 40, watermark=0,
                                     late_probe=records + 2)
    assert len(queue.errors) == 1, queue.errors


@pytest.mark.parametrize("seed", [1, 2, 3])
def test_random_consistent(seed):
    queue = random_trace(seed)
    assert not queue.input_errors, queue.input_errors[:5]
    assert not queue.errors, queue.errors[:5]
    assert len(queue.finished_loads) > 1000


def test_random_wrong_answers_found():
    queue = random_trace(1, wrong_answers=3)
    assert len(queue.errors) == 3, queue.errors


if __name__ == "__main__":
    sys.exit(pytest.main([__file__, "-v"]))
