#!/usr/bin/env python3
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

from sf_model import (  # noqa: E402
    Block, BANKS, OPCODE_READ, OPCODE_WRITE, make_page, page_bank,
    COUNTER_LOOKUP, COUNTER_FLUSH,
)

SEED = 7
VECTORS = 700
OUTPUT = Path(__file__).resolve().parent / "sf_vectors.hex"


def word(fields):
    value = 0
    for lsb, width, field in fields:
        if field >> width:
            raise ValueError("field does not fit")
        value |= field << lsb
    return value


def main():
    rng = random.Random(SEED)
    block = Block(depth=40)

    crowded = [make_page(2, 50, 0x1000 + 0x2345 * n) for n in range(12)]
    crowded += [make_page(5, 7, 0x3000 + 0x1111 * n) for n in range(10)]
    spread = [rng.getrandbits(33) for _ in range(60)]
    cores = [32 * port + number for port in range(4) for number in range(3)]
    inject_at = {350, 520}

    lines = []
    for index in range(VECTORS):
        page = rng.choice(crowded) if rng.random() < 0.6 else rng.choice(spread)
        home = cores[page % len(cores)]
        core = home if rng.random() < 0.7 else rng.choice(cores)
        port = core // 32
        op = OPCODE_WRITE if rng.random() < 0.35 else OPCODE_READ
        line = rng.getrandbits(6)
        arm = index in inject_at
        if arm:
            block.write(0x000C, 1 << page_bank(page))

        outcome = block.request(port, op, core, page, line, index & 0x3FF)
        if outcome.held:
            raise RuntimeError("one request at a time is never held")
        decision = outcome.decision
        block.complete([(port, decision.ctag)])
        flush = outcome.flush
        if flush is not None:
            if block.ready_flushes() != [flush]:
                raise RuntimeError("flush not ready after its request completed")
            block.send_flush(flush)
            block.complete([(port, flush.ctag)])

        lines.append(word([
            (0, 2, port),
            (2, 4, op),
            (6, 7, core),
            (13, 33, page),
            (46, 6, line),
            (52, 2, decision.code),
            (54, 7, decision.owner),
            (61, 1, int(flush is not None)),
            (62, 1, flush.code if flush else 0),
            (63, 7, flush.owner if flush else 0),
            (70, 33, flush.page if flush else 0),
            (103, 1, int(arm)),
            (104, 1, int(outcome.parity_error)),
        ]))

    header = [word([(0, 16, VECTORS), (16, 4, block.error_status)])]
    for bank in block.banks:
        header.append(word([(16 * k, 16, bank.counters[k])
                            for k in range(COUNTER_LOOKUP, COUNTER_FLUSH + 1)]))

    with OUTPUT.open("w") as out:
        out.write("// written by tests/cases/make_vectors.py from model/sf_model.py, seed %d\n" % SEED)
        out.write("// word 0: vector count and ERROR_STATUS; words 1 to %d: counters 0 to 5 of each bank\n" % BANKS)
        out.write("// then one request a line with its expected decision and flush\n")
        for value in header + lines:
            out.write("%032x\n" % value)


if __name__ == "__main__":
    main()
