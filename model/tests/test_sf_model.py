import pytest

from sf_model import (
    Block, TreeLru, make_page, page_bank, page_set, page_tag, entry_word,
    OPCODE_READ, OPCODE_WRITE, KIND_DECISION, KIND_FLUSH,
    DECISION_SUPPRESS, DECISION_SUPPRESS_SHARED, DECISION_OWNER,
    DECISION_BROADCAST, FLUSH_FROM_OWNER, FLUSH_FROM_ALL,
    REGISTER_ERROR_STATUS, REGISTER_ERROR_FIRST, REGISTER_ERROR_INJECT,
    REGISTER_ID, ID_VALUE, ERROR_BAD_COMPLETION, ERROR_PARITY,
    ERROR_CREDIT_OVERFLOW, ERROR_RESERVED_OPCODE, REGISTER_COUNTER_BASE,
    COUNTER_LOOKUP,
)

READ = OPCODE_READ
WRITE = OPCODE_WRITE


def ask(block, core, op, page, port=0, txn=0, line=5):
    return block.request(port, op, core, page, line, txn)


def finish(block, *flits):
    for flit in flits:
        assert block.complete([(flit.port, flit.ctag)]) == 0


def set_pages(bank, set_number, count, first_tag=0x100):
    return [make_page(bank, set_number, first_tag + 0x811 * number)
            for number in range(count)]


def test_hash_round_trip():
    for page in (0, 1, 0x1_2345_6789, 0x1_FFFF_FFFF, 0x0_8000_0400):
        assert make_page(page_bank(page), page_set(page), page_tag(page)) == page


def test_hash_folds_upper_bits():
    page = (1 << 11) | (1 << 22)
    assert page_bank(page) == 0
    assert page_set(page) == 0
    assert page_bank(1 << 11) == 1
    assert page_set(1 << 25) == 1 << 0


def test_entry_parity_is_even():
    word = entry_word(0x3FFFFF, 1, 0x7F)
    assert bin(word).count("1") % 2 == 0
    assert bin(entry_word(0x3FFFFF, 1, 0x7F, bad=True)).count("1") % 2 == 1


def test_first_touch_is_private_to_requester():
    block = Block()
    page = 0x1234567
    first = ask(block, 7, READ, page)
    assert first.decision.code == DECISION_SUPPRESS
    assert first.decision.owner == 0
    assert first.flush is None
    again = ask(block, 7, WRITE, page, txn=1)
    assert again.decision.code == DECISION_SUPPRESS


@pytest.mark.parametrize("op, next_code", [(READ, DECISION_SUPPRESS_SHARED),
                                           (WRITE, DECISION_BROADCAST)])
def test_private_other_core(op, next_code):
    block = Block()
    page = 0x777
    ask(block, 3, WRITE, page)
    result = ask(block, 9, op, page, port=1, txn=4)
    assert result.decision.code == DECISION_OWNER
    assert result.decision.owner == 3
    assert result.flush.kind == KIND_FLUSH
    assert result.flush.code == FLUSH_FROM_OWNER
    assert result.flush.owner == 3
    assert result.flush.page == page
    assert result.flush.txn == 4
    assert result.flush.port == 1
    assert result.flush.line == 0


def test_read_shared_rules():
    block = Block()
    page = 0x4242
    for flit in (ask(block, 3, READ, page).decision,):
        finish(block, flit)
    downgrade = ask(block, 9, READ, page)
    finish(block, downgrade.decision)
    block.send_flush(downgrade.flush)
    finish(block, downgrade.flush)
    assert ask(block, 20, READ, page).decision.code == DECISION_SUPPRESS_SHARED
    assert ask(block, 3, READ, page).decision.code == DECISION_SUPPRESS_SHARED


def test_owner_write_to_read_shared_is_broadcast():
    block = Block()
    page = 0x5151
    finish(block, ask(block, 3, READ, page).decision)
    downgrade = ask(block, 9, READ, page)
    finish(block, downgrade.decision)
    block.send_flush(downgrade.flush)
    finish(block, downgrade.flush)
    result = ask(block, 3, WRITE, page)
    assert result.decision.code == DECISION_BROADCAST
    assert result.flush.code == FLUSH_FROM_ALL
    assert result.flush.owner == 0
    finish(block, result.decision)
    block.send_flush(result.flush)
    finish(block, result.flush)
    for core in (3, 9, 40):
        outcome = ask(block, core, READ, page)
        assert outcome.decision.code == DECISION_BROADCAST
        assert outcome.flush is None


def test_lowest_empty_way_then_lru_victim():
    block = Block()
    pages = set_pages(2, 17, 10)
    for core, page in enumerate(pages[:8]):
        finish(block, ask(block, core, READ, page).decision)
    ways = block.banks[2].ways[17]
    assert [way.tag for way in ways] == [page_tag(page) for page in pages[:8]]
    finish(block, ask(block, 2, READ, pages[0]).decision)
    result = ask(block, 30, WRITE, pages[8])
    assert result.flush.page == pages[4]
    assert result.flush.code == FLUSH_FROM_OWNER
    assert result.flush.owner == 4
    assert ways[4].tag == page_tag(pages[8])


def test_tree_lru_order():
    lru = TreeLru()
    for way in range(8):
        lru.touch(way)
    order = []
    for _ in range(8):
        victim = lru.victim()
        order.append(victim)
        lru.touch(victim)
    assert order == [0, 4, 2, 6, 1, 5, 3, 7]


def test_victim_of_shared_page_is_flushed_from_all():
    block = Block()
    pages = set_pages(5, 200, 10)
    for core, page in enumerate(pages[:8]):
        finish(block, ask(block, core, READ, page).decision)
    shared = ask(block, 50, WRITE, pages[0])
    finish(block, shared.decision)
    block.send_flush(shared.flush)
    finish(block, shared.flush)
    for core in range(1, 8):
        finish(block, ask(block, core, READ, pages[core]).decision)
    victim = ask(block, 61, READ, pages[8])
    assert victim.flush.page == pages[0]
    assert victim.flush.code == FLUSH_FROM_ALL
    assert victim.flush.owner == 0
    finish(block, victim.decision)
    block.send_flush(victim.flush)
    finish(block, victim.flush)
    again = ask(block, 62, READ, pages[0])
    assert again.decision.code == DECISION_SUPPRESS
    assert again.flush.page == pages[4]
    assert again.flush.code == FLUSH_FROM_OWNER
    assert again.flush.owner == 4


def test_request_held_behind_flush():
    block = Block()
    page = 0x99
    owner = ask(block, 1, READ, page)
    cause = ask(block, 2, READ, page)
    assert ask(block, 3, READ, page).held
    finish(block, owner.decision, cause.decision)
    assert block.ready_flushes() == [cause.flush]
    block.send_flush(cause.flush)
    assert ask(block, 3, READ, page).held
    finish(block, cause.flush)
    assert ask(block, 3, READ, page).decision.code == DECISION_SUPPRESS_SHARED


def test_flush_waits_for_every_earlier_request():
    block = Block()
    page = 0xABC
    earlier = [ask(block, 1, READ, page, txn=number).decision for number in range(3)]
    cause = ask(block, 2, WRITE, page)
    for flit in earlier:
        assert block.ready_flushes() == []
        finish(block, flit)
    assert block.ready_flushes() == []
    with pytest.raises(RuntimeError):
        block.send_flush(cause.flush)
    finish(block, cause.decision)
    assert block.ready_flushes() == [cause.flush]


def test_victim_flush_waits_for_requests_to_victim_page():
    block = Block()
    pages = set_pages(1, 3, 9)
    decisions = [ask(block, core, READ, page).decision for core, page in enumerate(pages[:8])]
    victim = ask(block, 9, READ, pages[8])
    assert victim.flush.page == pages[0]
    finish(block, victim.decision)
    assert block.ready_flushes() == []
    finish(block, decisions[0])
    assert block.ready_flushes() == [victim.flush]


def test_parity_bad_way_rules():
    block = Block()
    pages = set_pages(6, 9, 10)
    block.write(REGISTER_ERROR_INJECT, 1 << 6)
    assert block.read(REGISTER_ERROR_INJECT) == (1 << 6, False)
    first = ask(block, 1, READ, pages[0])
    assert first.decision.code == DECISION_SUPPRESS
    assert block.read(REGISTER_ERROR_INJECT) == (0, False)
    assert block.banks[6].ways[9][0].bad

    again = ask(block, 1, READ, pages[0])
    assert again.decision.code == DECISION_BROADCAST
    assert again.parity_error
    assert block.read(REGISTER_ERROR_STATUS)[0] == 1 << ERROR_PARITY
    first_error = block.read(REGISTER_ERROR_FIRST)[0]
    assert first_error == (1 << 31) | (6 << 2) | ERROR_PARITY

    miss = ask(block, 2, WRITE, pages[1])
    assert miss.decision.code == DECISION_BROADCAST
    assert miss.flush is None
    assert block.banks[6].ways[9][1].state == 0
    assert block.banks[6].counters[4] == 2


def test_good_hit_in_set_with_bad_way():
    block = Block()
    pages = set_pages(0, 0, 3)
    finish(block, ask(block, 1, READ, pages[0]).decision)
    block.write(REGISTER_ERROR_INJECT, 1)
    finish(block, ask(block, 2, READ, pages[1]).decision)
    result = ask(block, 5, READ, pages[0])
    assert result.parity_error
    assert result.decision.code == DECISION_OWNER
    assert result.flush.owner == 1


def test_bad_way_is_never_a_victim():
    block = Block()
    pages = set_pages(3, 100, 9)
    block.write(REGISTER_ERROR_INJECT, 1 << 3)
    for core, page in enumerate(pages[:8]):
        finish(block, ask(block, core, READ, page).decision)
    result = ask(block, 20, READ, pages[8])
    assert result.decision.code == DECISION_BROADCAST
    assert result.flush is None
    assert block.banks[3].ways[100][0].tag == page_tag(pages[0])


def test_bad_completions():
    block = Block(depth=40)
    decision = ask(block, 1, READ, 0x10).decision
    ctag = decision.ctag
    assert block.complete([(0, ctag + 1)]) == 1
    assert block.complete([(0, (ctag & 0x1C0) | 63)]) == 1
    assert block.complete([(3, ctag), (1, ctag), (2, ctag)]) == 2
    first = block.read(REGISTER_ERROR_FIRST)[0]
    assert first == (1 << 31) | ((ctag + 1) << 7) | (page_bank(0x10) << 2) | ERROR_BAD_COMPLETION
    assert block.complete([(0, ctag)]) == 1


def test_completion_for_unsent_flush_is_bad():
    block = Block()
    page = 0x2222
    owner = ask(block, 1, READ, page)
    cause = ask(block, 2, READ, page)
    assert block.complete([(0, cause.flush.ctag)]) == 1
    finish(block, owner.decision, cause.decision)
    block.send_flush(cause.flush)
    finish(block, cause.flush)


def test_two_lanes_lowest_port_frees():
    block = Block()
    decision = ask(block, 1, READ, 0x20).decision
    block.complete([(2, decision.ctag), (1, decision.ctag)])
    first = block.read(REGISTER_ERROR_FIRST)[0]
    assert (first >> 5) & 0x3 == 2


def test_error_first_priority_and_clear():
    block = Block()
    block.log_errors([(2, 5, 3, 0x140), (1, 0, 2, 0), (1, 0, 1, 0)])
    assert block.read(REGISTER_ERROR_FIRST)[0] == (1 << 31) | (1 << 5) | 1
    block.log_errors([(0, 1, 0, 0)])
    assert block.read(REGISTER_ERROR_FIRST)[0] & 0x3 == 1
    assert block.read(REGISTER_ERROR_STATUS)[0] == 0b111
    block.write(REGISTER_ERROR_STATUS, 0b010)
    assert block.read(REGISTER_ERROR_STATUS)[0] == 0b101
    block.write(REGISTER_ERROR_FIRST, 0)
    assert block.read(REGISTER_ERROR_FIRST)[0] == 0


def test_error_first_orders_error_then_bank_then_port():
    block = Block()
    block.log_errors([(2, 5, 0, 0x145), (1, 0, 3, 0)])
    assert block.read(REGISTER_ERROR_FIRST)[0] == (1 << 31) | (3 << 5) | 1
    block.write(REGISTER_ERROR_FIRST, 0)
    block.log_errors([(2, 5, 0, 0x145), (2, 2, 3, 0x081)])
    assert block.read(REGISTER_ERROR_FIRST)[0] == (1 << 31) | (0x081 << 7) | (3 << 5) | (2 << 2) | 2


def test_registers_and_counters():
    block = Block()
    assert block.read(REGISTER_ID) == (ID_VALUE, False)
    assert block.read(0x0002)[1]
    assert block.read(0x0010)[1]
    assert block.read(0x0100 + 0x1C)[1]
    assert block.read(0x0200)[1]
    page = make_page(4, 1, 0x55)
    ask(block, 1, READ, page)
    ask(block, 2, READ, page)
    base = 0x0100 + 0x20 * 4
    assert [block.read(base + 4 * k)[0] for k in range(6)] == [2, 1, 0, 1, 0, 1]
    assert not block.write(base, 0x1234)
    assert block.read(base)[0] == 0
    assert block.write(0x0006, 0)


def test_reserved_opcode_is_logged():
    block = Block()
    assert block.request(2, 7, 1, 0x33, 0, 0).decision is None
    assert block.read(REGISTER_ERROR_FIRST)[0] == (1 << 31) | (2 << 5) | 3


def test_second_line_before_first_completes():
    block = Block()
    page = 0x3456
    reader = ask(block, 33, READ, page, port=1)
    writer = ask(block, 1, WRITE, page, port=0, txn=1, line=1)
    assert reader.decision.code == DECISION_SUPPRESS
    assert writer.decision.code == DECISION_OWNER
    assert writer.decision.owner == 33
    assert writer.flush.code == FLUSH_FROM_OWNER
    assert writer.flush.port == 0
    finish(block, writer.decision)
    assert block.ready_flushes() == []
    finish(block, reader.decision)
    assert block.ready_flushes() == [writer.flush]


def test_full_table_flush_waits_for_a_completion():
    depth = 24
    block = Block(depth=depth)
    page = make_page(6, 200, 0x1234)
    finish(block, ask(block, 70, READ, page).decision)
    fills = [ask(block, 1, READ, make_page(6, number, 0x40 + number), txn=number).decision
             for number in range(depth - 1)]
    assert all(flit is not None for flit in fills)
    cause = ask(block, 1, READ, page, txn=100)
    assert cause.decision.code == DECISION_OWNER
    assert block.banks[6].waiting_flush is cause.flush
    assert ask(block, 1, READ, make_page(6, 150, 0x99), txn=101).held
    finish(block, fills[0])
    assert block.banks[6].waiting_flush is None
    assert ask(block, 1, READ, make_page(6, 150, 0x99), txn=101).held
    finish(block, fills[1])
    assert ask(block, 1, READ, make_page(6, 150, 0x99), txn=101).decision is not None
    finish(block, *fills[2:])
    assert block.ready_flushes() == []
    finish(block, cause.decision)
    assert block.ready_flushes() == [cause.flush]


def test_inject_write_of_zero_and_high_bits():
    block = Block()
    block.write(REGISTER_ERROR_INJECT, 1 << 4)
    block.write(REGISTER_ERROR_INJECT, 0)
    assert block.read(REGISTER_ERROR_INJECT)[0] == 1 << 4
    block.write(REGISTER_ERROR_INJECT, 0xFFFFFF00)
    assert block.read(REGISTER_ERROR_INJECT)[0] == 1 << 4
    ask(block, 1, READ, make_page(4, 3, 0x55))
    assert block.read(REGISTER_ERROR_INJECT)[0] == 0


def test_status_ignores_high_write_bits():
    block = Block()
    block.log_errors([(ERROR_PARITY, 2, 0, 0)])
    block.write(REGISTER_ERROR_STATUS, 0xFFFFFF00)
    assert block.read(REGISTER_ERROR_STATUS)[0] == 1 << ERROR_PARITY


def test_reserved_opcode_into_full_fifo_is_both_errors():
    block = Block()
    assert not block.request_into_full_fifo(3, 11)
    assert block.read(REGISTER_ERROR_STATUS)[0] == (1 << ERROR_CREDIT_OVERFLOW) | (1 << ERROR_RESERVED_OPCODE)
    assert block.read(REGISTER_ERROR_FIRST)[0] == (1 << 31) | (3 << 5) | ERROR_CREDIT_OVERFLOW


def test_same_cycle_write_and_update():
    block = Block()
    block.log_errors([(ERROR_RESERVED_OPCODE, 0, 1, 0)])
    bad = (ERROR_BAD_COMPLETION, 6, 2, (6 << 6) | 62)
    block.write_in_cycle(REGISTER_ERROR_FIRST, 0, errors=[bad])
    assert block.read(REGISTER_ERROR_FIRST)[0] == (1 << 31) | (((6 << 6) | 62) << 7) | (2 << 5) | (6 << 2) | 2
    block.write_in_cycle(REGISTER_ERROR_STATUS, 0xC, errors=[bad])
    assert block.read(REGISTER_ERROR_STATUS)[0] == 1 << ERROR_BAD_COMPLETION
    counter = REGISTER_COUNTER_BASE + 0x20 * 1 + 4 * COUNTER_LOOKUP
    block.count_events([(1, COUNTER_LOOKUP)] * 5)
    block.write_in_cycle(counter, 0xFFFFFFFF, events=[(1, COUNTER_LOOKUP)])
    assert block.read(counter)[0] == 0
