import pathlib
import sys

import pytest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1] / "model"))

import qm_model as qm
from qm_model import ModelMismatch, QueueManagerModel

FIELDS = [(0x3F, 1, 0, 0x2), (0xFF, 0, 0, 0x0), (0x07, 0, 1, 0xA)]


def ready_model():
    model = QueueManagerModel()
    model.core_initialised()
    return model


def fill_queue(model, queue, addresses, port=0, first_edge=0):
    for index, address in enumerate(addresses):
        length, sop, eop, flags = FIELDS[index % len(FIELDS)]
        model.enqueue_accepted(port, queue, length, sop, eop, flags, first_edge + index)
    for index, address in enumerate(addresses):
        model.enqueue_answered(port, address, first_edge + len(addresses) + index)


def respond(model, port, queue, address, index, edge, status=qm.STATUS_CELL, event=None):
    length, sop, eop, flags = FIELDS[index % len(FIELDS)]
    model.dequeue_answered(port, queue, address, length, sop, eop, flags, status, edge, event)


def test_cells_come_back_in_order_with_their_fields():
    model = ready_model()
    fill_queue(model, 5, [0x40, 0x41, 0x42])
    for index in range(3):
        model.dequeue_accepted(1, 5, 10 + index)
    respond(model, 1, 5, 0x40, 0, 16)
    respond(model, 1, 5, 0x41, 1, 17)
    respond(model, 1, 5, 0x42, 2, 18, event=5)
    model.check_register_read(qm.ADDRESS_ENQ_CELLS[0], 3, 0)
    model.check_register_read(qm.ADDRESS_DEQ_CELLS[1], 3, 0)
    assert model.cells_held() == 0


def test_wrong_order_is_caught():
    model = ready_model()
    fill_queue(model, 5, [0x40, 0x41])
    model.dequeue_accepted(0, 5, 10)
    with pytest.raises(ModelMismatch, match="oldest cell"):
        respond(model, 0, 5, 0x41, 1, 16)


def test_changed_flags_are_caught():
    model = ready_model()
    fill_queue(model, 5, [0x40])
    model.dequeue_accepted(0, 5, 10)
    with pytest.raises(ModelMismatch, match="fields"):
        model.dequeue_answered(0, 5, 0x40, 0x3F, 1, 0, 0x3, qm.STATUS_CELL, 16, 5)


def test_address_in_use_is_caught():
    model = ready_model()
    fill_queue(model, 1, [0x40])
    with pytest.raises(ModelMismatch, match="still holds cells of queue 1"):
        fill_queue(model, 2, [0x40], first_edge=10)


def test_address_handed_out_twice_is_caught():
    model = ready_model()
    with pytest.raises(ModelMismatch, match="handed out twice"):
        fill_queue(model, 1, [0x40, 0x40])


def test_slot_order_is_caught():
    model = ready_model()
    with pytest.raises(ModelMismatch, match="does not follow"):
        fill_queue(model, 3, [0x40, 0x42])


def test_block_is_reused_after_its_cells_are_taken():
    model = ready_model()
    fill_queue(model, 3, [0x40])
    model.dequeue_accepted(0, 3, 5)
    respond(model, 0, 3, 0x40, 0, 11, event=3)
    fill_queue(model, 4, [0x40], first_edge=12)


def test_empty_answer_rules():
    model = ready_model()
    model.enqueue_accepted(0, 7, 1, 0, 0, 0, 0)
    model.enqueue_answered(0, 0x80, 3)
    model.dequeue_accepted(1, 7, 3)
    model.dequeue_answered(1, 7, 0, 0, 0, 0, 0, qm.STATUS_EMPTY, 9)
    model.dequeue_accepted(1, 7, 10)
    with pytest.raises(ModelMismatch, match="empty answer"):
        model.dequeue_answered(1, 7, 0, 0, 0, 0, 0, qm.STATUS_EMPTY, 16)


def test_missing_event_is_caught():
    model = ready_model()
    fill_queue(model, 9, [0x40])
    model.dequeue_accepted(0, 9, 5)
    with pytest.raises(ModelMismatch, match="without an event"):
        respond(model, 0, 9, 0x40, 0, 11)


def test_event_with_a_visible_cell_is_caught():
    model = ready_model()
    fill_queue(model, 9, [0x40, 0x41])
    model.dequeue_accepted(0, 9, 5)
    with pytest.raises(ModelMismatch, match="visible cell"):
        respond(model, 0, 9, 0x40, 0, 11, event=9)


def test_event_is_optional_while_an_enqueue_is_in_flight():
    for event in (None, 9):
        model = ready_model()
        fill_queue(model, 9, [0x40])
        model.dequeue_accepted(0, 9, 5)
        model.enqueue_accepted(1, 9, 1, 0, 0, 0, 8)
        respond(model, 0, 9, 0x40, 0, 11, event=event)


def test_same_edge_dequeues_port_zero_older():
    model = ready_model()
    fill_queue(model, 2, [0x40, 0x41])
    model.dequeue_accepted(0, 2, 10)
    model.dequeue_accepted(1, 2, 10)
    respond(model, 1, 2, 0x41, 1, 15, event=2)
    respond(model, 0, 2, 0x40, 0, 16)
    assert model.cells_held() == 0


def test_other_port_answers_while_a_dequeue_waits():
    model = ready_model()
    fill_queue(model, 3, [0x40])
    fill_queue(model, 4, [0x80, 0x81, 0x82], first_edge=4)
    model.dequeue_accepted(0, 3, 20)
    for index in range(3):
        model.dequeue_accepted(1, 4, 21 + index)
    for index in range(3):
        respond(model, 1, 4, 0x80 + index, index, 27 + index, event=4 if index == 2 else None)
    assert model.cells_held() == 4
    respond(model, 0, 3, 0x40, 0, 38, event=3)
    assert model.cells_held() == 0
    model.check_register_read(qm.ADDRESS_DEQ_CELLS[1], 3, 0)


def test_younger_dequeue_on_the_other_port_cannot_overtake():
    model = ready_model()
    fill_queue(model, 3, [0x40, 0x41])
    model.dequeue_accepted(0, 3, 20)
    model.dequeue_accepted(1, 3, 22)
    respond(model, 1, 3, 0x40, 0, 28)
    with pytest.raises(ModelMismatch, match="oldest cell"):
        respond(model, 0, 3, 0x41, 1, 38, event=3)


def test_parity_status_needs_an_injection():
    model = ready_model()
    fill_queue(model, 4, [0x40])
    model.dequeue_accepted(0, 4, 5)
    with pytest.raises(ModelMismatch, match="without an injected error"):
        respond(model, 0, 4, 0x40, 0, 11, status=qm.STATUS_PARITY, event=4)

    model = ready_model()
    assert model.register_write(qm.ADDRESS_INJECT, 1) == (0, 0)
    fill_queue(model, 4, [0x40])
    model.dequeue_accepted(0, 4, 5)
    respond(model, 0, 4, 0x40, 0, 11, status=qm.STATUS_PARITY, event=4)
    model.check_register_read(qm.ADDRESS_ERR_SLOT_PARITY, 1, 0)
    model.check_register_read(qm.ADDRESS_INJECT, 0, 0)


def test_descriptor_counters():
    model = ready_model()
    with pytest.raises(ModelMismatch, match="without an injection"):
        model.check_register_read(qm.ADDRESS_ERR_DESC_CORRECTED, 1, 0)
    model.register_write(qm.ADDRESS_INJECT, 2)
    model.check_register_read(qm.ADDRESS_ERR_DESC_CORRECTED, 2, 0)


def test_registers():
    model = QueueManagerModel()
    assert model.register_write(qm.ADDRESS_CONTROL, 0) == (1, 0)
    model.check_register_read(qm.ADDRESS_ID, 0, 1)
    with pytest.raises(ModelMismatch, match="must fail"):
        model.check_register_read(qm.ADDRESS_ID, qm.ID_VALUE, 0)

    model.core_initialised()
    model.check_register_read(qm.ADDRESS_ID, qm.ID_VALUE, 0)
    model.check_register_read(0x007, 0, 1)
    assert model.register_write(0x3FF, 1) == (1, 0)
    assert model.register_write(qm.ADDRESS_ID, 0) == (0, 0)
    model.check_register_read(qm.ADDRESS_STATUS, 0x08000001, 0)

    registers = model.registers
    registers.counters[qm.ADDRESS_ERR_SLOT_PARITY] = qm.COUNTER_MAX - 1
    registers.count(qm.ADDRESS_ERR_SLOT_PARITY, 3)
    assert registers.counters[qm.ADDRESS_ERR_SLOT_PARITY] == qm.COUNTER_MAX
    registers.counters[qm.ADDRESS_ENQ_CELLS[1]] = qm.COUNTER_MAX
    registers.count(qm.ADDRESS_ENQ_CELLS[1], 2)
    assert registers.counters[qm.ADDRESS_ENQ_CELLS[1]] == 1
    model.register_write(qm.ADDRESS_ENQ_CELLS[1], 0xDEAD)
    model.check_register_read(qm.ADDRESS_ENQ_CELLS[1], 0, 0)

    model.register_write(qm.ADDRESS_INJECT, 0b110)
    model.check_register_read(qm.ADDRESS_INJECT, 0b110, 0)
    model.register_write(qm.ADDRESS_INJECT, 0b001)
    with pytest.raises(ModelMismatch, match="never armed"):
        model.check_register_read(qm.ADDRESS_INJECT, 0b011, 0)


def test_events_follow_control():
    model = ready_model()
    model.register_write(qm.ADDRESS_CONTROL, 0)
    fill_queue(model, 6, [0x40])
    model.dequeue_accepted(0, 6, 5)
    with pytest.raises(ModelMismatch, match="disabled"):
        respond(model, 0, 6, 0x40, 0, 11, event=6)


def test_core_reset_empties_queues():
    model = ready_model()
    fill_queue(model, 1, [0x40, 0x41])
    model.core_reset()
    model.check_register_read(qm.ADDRESS_CONTROL, 0, 1)
    model.core_initialised()
    model.dequeue_accepted(0, 1, 300)
    model.dequeue_answered(0, 1, 0, 0, 0, 0, 0, qm.STATUS_EMPTY, 306)
    fill_queue(model, 2, [0x40], first_edge=307)


def test_capacity_figures():
    assert qm.RESERVE_BLOCKS == 276
    assert qm.guaranteed_cells(256, 0) == 12128
    assert qm.guaranteed_cells(256, 7 * 256) == 13920
    assert qm.guaranteed_cells(256, 7 * 256) == qm.CELLS - 8 * qm.RESERVE_BLOCKS - 256
    assert qm.guaranteed_cells(1, 7) == 14175


def test_full_stop_worst_case():
    model = ready_model()
    free = list(range(qm.BLOCKS))
    edge = 0
    closed = qm.BLOCKS - qm.RESERVE_BLOCKS - qm.QUEUES
    share, extra = divmod(closed, qm.QUEUES)
    full_blocks = [share + 1] * extra + [share] * (qm.QUEUES - extra)
    for queue, blocks in enumerate(full_blocks):
        for index in range(blocks * qm.SLOTS):
            if index % qm.SLOTS == 0:
                block = free.pop(0)
            model.enqueue_accepted(index & 1, queue, 0, 0, 0, 0, edge)
            model.enqueue_answered(index & 1, block << 3 | index % qm.SLOTS, edge)
            edge += 1
    assert model.cells_held() == qm.guaranteed_cells(256, 0, reserve=model.reserve)
    model.check_full_stop(qm.RESERVE_BLOCKS)
    with pytest.raises(ModelMismatch, match="reserve"):
        model.check_full_stop(qm.RESERVE_BLOCKS + 1)
    with pytest.raises(ModelMismatch, match="exactly"):
        model.check_full_stop(qm.RESERVE_BLOCKS - 1)


def test_cell_taken_before_its_address_left_the_port():
    model = ready_model()
    model.enqueue_accepted(0, 8, 0x10, 1, 1, 0, 0)
    model.dequeue_accepted(1, 8, 0)
    model.dequeue_answered(1, 8, 0x40, 0x10, 1, 1, 0, qm.STATUS_CELL, 6, 8)
    with pytest.raises(ModelMismatch, match="before enqueue port"):
        model.enqueue_answered(0, 0x48, 7)


def test_head_cache_replaces_the_first_entry_not_used_since_the_flags_cleared():
    cache = qm.HeadCache()
    queues = [10 + 3 * k for k in range(8)]
    assert [cache.dequeue(queue)[0] for queue in queues] == [False] * 8
    assert cache.dequeue(queues[0]) == (True, None)
    for queue in queues[:1] + queues[2:]:
        assert cache.dequeue(queue)[0]
    assert cache.dequeue(99) == (False, queues[1])
    assert all(cache.holds(queue) for queue in queues if queue != queues[1])
    assert cache.dequeue(queues[1])[0] is False


def test_head_cache_takes_free_entries_first_and_the_lowest_with_every_flag_set():
    cache = qm.HeadCache(entries=2)
    assert cache.dequeue(1) == (False, None)
    assert cache.dequeue(2) == (False, None)
    cache.used = [True, True]
    assert cache.dequeue(3) == (False, 1)


def test_open_block_handed_to_another_queue_is_caught():
    model = ready_model()
    fill_queue(model, 1, [0x40])
    model.dequeue_accepted(0, 1, 5)
    respond(model, 0, 1, 0x40, 0, 11, event=1)
    fill_queue(model, 2, [0x40], first_edge=12)
    model.dequeue_accepted(0, 2, 16)
    respond(model, 0, 2, 0x40, 0, 22, event=2)
    with pytest.raises(ModelMismatch, match="handed to queue 2"):
        fill_queue(model, 1, [0x41], first_edge=23)
