from collections import deque
from dataclasses import dataclass, field

QUEUES = 256
BANKS = 8
ROWS = 256
SLOTS = 8
HEAD_ENTRIES = 8
BLOCKS = BANKS * ROWS
CELLS = BLOCKS * SLOTS

# blocks of the enqueues in flight at the stop, two for each of ten rows, and one per queue for early closes
IN_FLIGHT_ROWS = 10
RESERVE_BLOCKS = 2 * IN_FLIGHT_ROWS + QUEUES

STATUS_CELL = 0
STATUS_EMPTY = 1
STATUS_PARITY = 2
STATUS_DESC = 3

ID_VALUE = 0x514D0001
COUNTER_MAX = 0xFFFFFFFF

ADDRESS_ID = 0x000
ADDRESS_STATUS = 0x001
ADDRESS_CONTROL = 0x002
ADDRESS_INJECT = 0x003
ADDRESS_ERR_SLOT_PARITY = 0x004
ADDRESS_ERR_DESC_CORRECTED = 0x005
ADDRESS_ERR_DESC_UNCORRECTABLE = 0x006
ADDRESS_ENQ_CELLS = (0x008, 0x009)
ADDRESS_DEQ_CELLS = (0x00A, 0x00B)
ADDRESS_DEQ_EMPTY = (0x00C, 0x00D)

INJECT_SLOT_PARITY = 0
INJECT_DESC_SINGLE = 1
INJECT_DESC_DOUBLE = 2

SATURATING = (
    ADDRESS_ERR_SLOT_PARITY,
    ADDRESS_ERR_DESC_CORRECTED,
    ADDRESS_ERR_DESC_UNCORRECTABLE,
)
COUNTERS = SATURATING + ADDRESS_ENQ_CELLS + ADDRESS_DEQ_CELLS + ADDRESS_DEQ_EMPTY


class ModelMismatch(AssertionError):
    pass


def block_of(cell):
    return cell >> 3


def slot_of(cell):
    return cell & 7


# cells taken at least before a full stop, filling from empty without dequeues
def guaranteed_cells(used_queues, open_cells, reserve=RESERVE_BLOCKS):
    return SLOTS * (BLOCKS - reserve - used_queues) + open_cells


@dataclass
class Cell:
    queue: int
    port: int
    length: int
    sop: int
    eop: int
    flags: int
    accept_edge: int
    address: int = None
    answer_edge: int = None
    taken: bool = False
    first: bool = False
    claimed_address: int = None
    previous: "Cell" = None
    following: "Cell" = None


@dataclass
class Dequeue:
    port: int
    queue: int
    accept_edge: int
    response: dict = None


@dataclass
class BlockState:
    queue: int
    issued: set = field(default_factory=set)
    held: int = 0


class RegisterFile:

    def __init__(self):
        self.core_ready = False
        self.reset()

    def reset(self):
        self.event_enable = 1
        self.inject = [False, False, False]
        self.injections = [0, 0, 0]
        self.counters = {address: 0 for address in COUNTERS}
        self.uncertain = set()
        self.desc_injections = {
            ADDRESS_ERR_DESC_CORRECTED: 0,
            ADDRESS_ERR_DESC_UNCORRECTABLE: 0,
        }

    def count(self, address, amount=1):
        value = self.counters[address] + amount
        if address in SATURATING:
            value = min(value, COUNTER_MAX)
        else:
            value &= COUNTER_MAX
        self.counters[address] = value

    # expected (error, read data) of a write
    def write(self, address, data):
        if not self.core_ready:
            return 1, 0
        if address == ADDRESS_CONTROL:
            self.event_enable = data & 1
            self.uncertain.discard(address)
        elif address == ADDRESS_INJECT:
            self.inject = [bool(data >> bit & 1) for bit in range(3)]
            for bit in range(3):
                self.injections[bit] += self.inject[bit]
            if self.inject[INJECT_DESC_SINGLE]:
                self.desc_injections[ADDRESS_ERR_DESC_CORRECTED] += 1
            if self.inject[INJECT_DESC_DOUBLE]:
                self.desc_injections[ADDRESS_ERR_DESC_UNCORRECTABLE] += 1
        elif address in COUNTERS:
            self.counters[address] = 0
            self.uncertain.discard(address)
            if address in self.desc_injections:
                self.desc_injections[address] = 0
        elif address not in (ADDRESS_ID, ADDRESS_STATUS):
            return 1, 0
        return 0, 0

    # a request lost to a register-port reset may or may not have taken effect
    def drop(self, address):
        if address in COUNTERS or address in (ADDRESS_CONTROL, ADDRESS_INJECT):
            self.uncertain.add(address)

    def check_read(self, address, data, error, blocks_in_use_least=0):
        if not self.core_ready:
            self._expect(error == 1 and data == 0, "register read during reset or initialisation must fail", address, data)
            return
        known = address in COUNTERS or address in (ADDRESS_ID, ADDRESS_STATUS, ADDRESS_CONTROL, ADDRESS_INJECT)
        if not known:
            self._expect(error == 1 and data == 0, "unmapped address must answer csr_error", address, data)
            return
        self._expect(error == 0, "mapped address answered csr_error", address, data)
        if address in self.uncertain:
            self._adopt(address, data)
            return
        if address == ADDRESS_ID:
            self._expect(data == ID_VALUE, "wrong ID", address, data)
        elif address == ADDRESS_STATUS:
            free = data >> 16 & 0xFFF
            self._expect(data & 1 == 1, "STATUS shows initialisation not done", address, data)
            self._expect(data & ~0x0FFF0001 == 0, "STATUS reserved bits set", address, data)
            self._expect(free <= BLOCKS - blocks_in_use_least, "free count exceeds the blocks not in use", address, data)
        elif address == ADDRESS_CONTROL:
            self._expect(data == self.event_enable, "wrong CONTROL", address, data)
        elif address == ADDRESS_INJECT:
            for bit in range(3):
                value = data >> bit & 1
                self._expect(value == 0 or self.inject[bit], "INJECT bit set that was never armed", address, data)
                if value == 0:
                    self.inject[bit] = False
            self._expect(data >> 3 == 0, "INJECT reserved bits set", address, data)
        elif address in self.desc_injections:
            least = self.counters[address]
            if self.desc_injections[address] == 0:
                self._expect(data == least, "descriptor error counted without an injection", address, data)
            else:
                self._expect(data >= least, "descriptor error counter too low", address, data)
        else:
            self._expect(data == self.counters[address], "wrong counter value", address, data)

    def _adopt(self, address, data):
        self.uncertain.discard(address)
        if address == ADDRESS_CONTROL:
            self.event_enable = data & 1
        elif address == ADDRESS_INJECT:
            self.inject = [self.inject[bit] and bool(data >> bit & 1) for bit in range(3)]
        else:
            self.counters[address] = data

    @staticmethod
    def _expect(condition, message, address, data):
        if not condition:
            raise ModelMismatch(f"{message} (address 0x{address:03x}, data 0x{data:08x})")


# which dequeues hit the head cache, for dequeues taken one at a time
class HeadCache:

    def __init__(self, entries=HEAD_ENTRIES):
        self.queues = [None] * entries
        self.used = [False] * entries

    def core_reset(self):
        self.__init__(len(self.queues))

    def holds(self, queue):
        return queue in self.queues

    def victim(self):
        for wanted in (lambda e: self.queues[e] is None, lambda e: not self.used[e], lambda e: True):
            for entry in range(len(self.queues)):
                if wanted(entry):
                    return entry

    # returns whether the dequeue hits, and the queue it replaced on a miss
    def dequeue(self, queue):
        replaced = None
        if queue in self.queues:
            entry = self.queues.index(queue)
            hit = True
        else:
            entry = self.victim()
            replaced = self.queues[entry]
            self.queues[entry] = queue
            hit = False
        self.used[entry] = True
        occupied = [e for e, held in enumerate(self.queues) if held is not None]
        if all(self.used[e] for e in occupied):
            self.used = [False] * len(self.queues)
        return hit, replaced


# the model takes the cell addresses that the design returns and checks them.
# calls for one edge must come in this order: enqueue acceptances, enqueue
# answers, dequeue acceptances, dequeue responses.
class QueueManagerModel:

    def __init__(self, reserve=RESERVE_BLOCKS):
        self.reserve = reserve
        self.registers = RegisterFile()
        self.core_reset()

    def core_reset(self):
        self.queues = [deque() for _ in range(QUEUES)]
        self.newest = [None] * QUEUES
        self.enqueues_waiting = ([], [])
        self.dequeues_waiting = ([], [])
        self.dequeue_order = deque()
        self.blocks = {}
        self.dequeues_since_reset = 0
        self.poisoned = False
        self.edge = 0
        self.registers.core_ready = False
        self.registers.reset()

    def core_initialised(self):
        self.registers.core_ready = True

    def _advance(self, edge):
        if edge < self.edge:
            raise ModelMismatch(f"edge {edge} reported after edge {self.edge}")
        self.edge = edge

    # enqueue

    def enqueue_accepted(self, port, queue, length, sop, eop, flags, edge):
        self._advance(edge)
        cell = Cell(queue, port, length, sop, eop, flags, edge)
        cell.previous = self.newest[queue]
        cell.first = cell.previous is None
        if cell.previous is not None:
            cell.previous.following = cell
        self.newest[queue] = cell
        self.queues[queue].append(cell)
        self.enqueues_waiting[port].append(cell)

    def enqueue_answered(self, port, address, edge):
        self._advance(edge)
        if not self.enqueues_waiting[port]:
            raise ModelMismatch(f"cell address 0x{address:04x} on enqueue port {port} without a request")
        cell = self.enqueues_waiting[port].pop(0)
        if not 0 <= address < CELLS:
            raise ModelMismatch(f"cell address 0x{address:04x} out of range")
        cell.address = address
        cell.answer_edge = edge
        self.registers.count(ADDRESS_ENQ_CELLS[port])
        if self.poisoned:
            return
        if cell.claimed_address is not None and cell.claimed_address != address:
            raise ModelMismatch(
                f"queue {cell.queue}: dequeue returned 0x{cell.claimed_address:04x} "
                f"before enqueue port {port} gave 0x{address:04x}")
        self._issue(cell)
        for earlier, later in ((cell.previous, cell), (cell, cell.following)):
            if earlier is not None and later is not None and earlier.address is not None and later.address is not None:
                self._check_neighbours(earlier, later)
        if cell.first and slot_of(address) != 0:
            raise ModelMismatch(f"queue {cell.queue}: first cell 0x{address:04x} not in slot 0")

    # a block stays its queue's after every cell is taken, since it may still be the open block. only a
    # cell in slot 0 starts a new owner, and then only once the block holds no cell
    def _issue(self, cell):
        block = block_of(cell.address)
        slot = slot_of(cell.address)
        state = self.blocks.get(block)
        if state is None or slot == 0 and state.held == 0:
            state = self.blocks[block] = BlockState(cell.queue)
        elif state.held > 0 and state.queue != cell.queue:
            raise ModelMismatch(
                f"cell 0x{cell.address:04x} for queue {cell.queue} in block {block}, "
                f"which still holds cells of queue {state.queue}")
        elif state.queue != cell.queue:
            raise ModelMismatch(
                f"cell 0x{cell.address:04x} for queue {cell.queue} in block {block}, "
                f"which was handed to queue {state.queue} before this queue closed it")
        if slot in state.issued:
            raise ModelMismatch(f"cell address 0x{cell.address:04x} handed out twice")
        state.issued.add(slot)
        if not cell.taken:
            state.held += 1

    def _release(self, block):
        state = self.blocks[block]
        if state.held > 0:
            state.held -= 1

    @staticmethod
    def _check_neighbours(earlier, later):
        if block_of(earlier.address) == block_of(later.address):
            good = slot_of(later.address) == slot_of(earlier.address) + 1
        else:
            good = slot_of(later.address) == 0
        earlier.following = None
        later.previous = None
        if not good:
            raise ModelMismatch(
                f"queue {later.queue}: cell 0x{later.address:04x} does not follow 0x{earlier.address:04x}")

    # dequeue

    def dequeue_accepted(self, port, queue, edge):
        self._advance(edge)
        request = Dequeue(port, queue, edge)
        self.dequeues_waiting[port].append(request)
        self.dequeue_order.append(request)
        self.dequeues_since_reset += 1

    def dequeue_answered(self, port, queue, address, length, sop, eop, flags, status, edge, event_queue=None):
        self._advance(edge)
        if not self.dequeues_waiting[port]:
            raise ModelMismatch(f"response on dequeue port {port} without a request")
        request = self.dequeues_waiting[port].pop(0)
        if queue != request.queue:
            raise ModelMismatch(f"dequeue port {port}: response names queue {queue}, request was {request.queue}")
        request.response = dict(address=address, length=length, sop=sop, eop=eop, flags=flags,
                                status=status, event_queue=event_queue)
        # one port may answer ahead of a dequeue that waits on the other, so responses are checked in
        # acceptance order across both ports once every older one is in
        while self.dequeue_order and self.dequeue_order[0].response is not None:
            self._retire(self.dequeue_order.popleft())

    def _retire(self, request):
        response = request.response
        status = response["status"]
        port = request.port
        if status == STATUS_EMPTY:
            self.registers.count(ADDRESS_DEQ_EMPTY[port])
        elif status in (STATUS_CELL, STATUS_PARITY):
            self.registers.count(ADDRESS_DEQ_CELLS[port])
        if self.poisoned:
            if status == STATUS_PARITY:
                self.registers.count(ADDRESS_ERR_SLOT_PARITY)
            return
        fifo = self.queues[request.queue]
        event = response["event_queue"]
        if event is not None and event != request.queue:
            raise ModelMismatch(f"event port {port} names queue {event} with a response for queue {request.queue}")
        if status == STATUS_DESC:
            self._use_injection(INJECT_DESC_DOUBLE, "status 3")
            self.registers.count(ADDRESS_ERR_DESC_UNCORRECTABLE)
            self.poisoned = True
            self.registers.uncertain.update((ADDRESS_ERR_DESC_CORRECTED, ADDRESS_ERR_DESC_UNCORRECTABLE))
            return
        if status == STATUS_EMPTY:
            if event is not None:
                raise ModelMismatch(f"queue {request.queue}: event with an empty answer")
            for cell in fifo:
                if cell.answer_edge is not None and cell.answer_edge < request.accept_edge:
                    raise ModelMismatch(
                        f"queue {request.queue}: empty answer, but cell 0x{cell.address:04x} "
                        f"left its port at edge {cell.answer_edge}, before the dequeue at edge {request.accept_edge}")
            return
        if status not in (STATUS_CELL, STATUS_PARITY):
            raise ModelMismatch(f"unknown status {status}")
        if not fifo:
            raise ModelMismatch(f"queue {request.queue}: cell 0x{response['address']:04x} from an empty queue")
        cell = fifo.popleft()
        cell.taken = True
        self._check_cell(cell, response)
        if status == STATUS_PARITY:
            if slot_of(response["address"]) != 0:
                raise ModelMismatch(f"parity error reported on 0x{response['address']:04x}, outside slot 0")
            self._use_injection(INJECT_SLOT_PARITY, "status 2")
            self.registers.count(ADDRESS_ERR_SLOT_PARITY)
        self._check_event(request, fifo, event)

    def _check_cell(self, cell, response):
        address = response["address"]
        if cell.address is None:
            cell.claimed_address = address
        else:
            if cell.address != address:
                raise ModelMismatch(
                    f"queue {cell.queue}: dequeue returned 0x{address:04x}, oldest cell is 0x{cell.address:04x}")
            self._release(block_of(address))
        if response["status"] == STATUS_PARITY:
            return
        stored = (cell.length, cell.sop, cell.eop, cell.flags)
        returned = (response["length"], response["sop"], response["eop"], response["flags"])
        if stored != returned:
            raise ModelMismatch(f"queue {cell.queue}, cell 0x{address:04x}: fields {returned}, enqueued {stored}")

    def _check_event(self, request, fifo, event):
        visible = any(cell.answer_edge is not None and cell.answer_edge < request.accept_edge for cell in fifo)
        if event is not None:
            if not self.registers.event_enable:
                raise ModelMismatch(f"queue {request.queue}: event while events are disabled")
            if visible:
                raise ModelMismatch(f"queue {request.queue}: event, but the queue still holds a visible cell")
        elif not fifo and self.registers.event_enable:
            raise ModelMismatch(f"queue {request.queue}: last cell taken on port {request.port} without an event")

    def _use_injection(self, bit, what):
        if self.registers.injections[bit] == 0:
            raise ModelMismatch(f"{what} without an injected error")
        self.registers.injections[bit] -= 1
        self.registers.inject[bit] = False

    # capacity

    # exact while no dequeue was taken since the core reset
    def blocks_in_use_least(self):
        count = sum(1 for state in self.blocks.values() if state.held > 0)
        for newest in self.newest:
            if newest is None or newest.address is None:
                continue
            if newest.taken or slot_of(newest.address) == SLOTS - 1:
                count += 1
        return count

    # call with the free count of STATUS once enqueues have stopped and all are answered
    def check_full_stop(self, free_blocks):
        if any(self.enqueues_waiting):
            raise ModelMismatch("capacity checked with enqueues still unanswered")
        if free_blocks > self.reserve:
            raise ModelMismatch(f"enqueues stopped with {free_blocks} blocks free, reserve is {self.reserve}")
        in_use = BLOCKS - free_blocks
        least = self.blocks_in_use_least()
        if in_use < least:
            raise ModelMismatch(f"{in_use} blocks in use by the free count, the cells need {least}")
        if self.dequeues_since_reset == 0 and in_use != least:
            raise ModelMismatch(f"{in_use} blocks in use by the free count, the cells fill exactly {least}")

    def cells_held(self):
        return sum(len(fifo) for fifo in self.queues)

    # registers

    def register_write(self, address, data):
        return self.registers.write(address, data)

    def check_register_read(self, address, data, error):
        self.registers.check_read(address, data, error, self.blocks_in_use_least())
