import os
import re
from collections import deque


# PACKAGE CONSTANT

def read_fold(path=None):
    if path is None:
        path = os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', 'rtl', 'irc_pkg.sv')
    with open(path) as source:
        text = source.read()
    match = re.search(r'localparam\s+int\s+FOLD\s*=\s*(\d+)\s*;', text)
    if match is None:
        raise RuntimeError('FOLD not found in ' + path)
    fold = int(match.group(1))
    if not 7 <= fold <= 10:
        raise RuntimeError('FOLD %d outside 7 to 10' % fold)
    return fold


FOLD = read_fold()

# SPECIFICATION NUMBERS
ELEMENT_LATENCY = 48
CHAIN_LATENCY = 4
BCAST_LATENCY = 3
SLOT_LEAD = 64
FACTOR_HOLD = SLOT_LEAD + FOLD + 4
READOUT_DELAY = 24
HOP_DELAY = 3
RESET_OPEN = 4
PROJ_SHIFT = 8
WHITEN_SHIFT = 14
COV_SHIFT = 16
CHAIN_WIDTH = 24
COV_WIDTH = 32
SMP_DEPTH = 256
DESCRIPTOR_DEPTH = 4
COUNTER_MAX = 0xFFFF
RING_PERIOD = 20

FRAME_SYNC = 0xB5E7
FRAME_SLOT = 1
FRAME_FACTOR = 2
FRAME_RSMARK = 3
FRAME_COV_HEADER = 4
FRAME_COV_STATUS = 5

FLAG_DROP = 0
FLAG_MISS = 1
FLAG_STRAY = 2
FLAG_ABORT = 3
FLAG_REFUSED = 4
FLAG_PRJ = 5
FLAG_OVERRUN = 6
FLAG_DISCARD = 7
FLAG_OVERFLOW = 8
FLAG_BUSY = 9

REG_PLACEMENT = 0x00
REG_FRAME = 0x01
REG_RS_MASK = 0x02
REG_APPLY = 0x03
REG_PRJ_ADDR = 0x04
REG_PRJ_DATA0 = 0x05
REG_PRJ_DATA3 = 0x08
REG_CLEAR = 0x09
REG_STATUS = 0x10
REG_FLAGS = 0x11
REG_COUNT_DROP = 0x12
REG_COUNT_MISS = 0x13
REG_COUNT_STRAY = 0x14
REG_COUNT_DISCARD = 0x15

SHADOW_MASKS = {
    REG_PLACEMENT: 0x1F,
    REG_FRAME: 0x01FFF1FF,
    REG_RS_MASK: 0x3FFF,
    REG_PRJ_ADDR: 0xFF,
    0x05: 0xFFFFFFFF,
    0x06: 0xFFFFFFFF,
    0x07: 0xFFFFFFFF,
    0x08: 0xFFFFFFFF,
}
CORE_REGISTERS = (REG_STATUS, REG_FLAGS, REG_COUNT_DROP, REG_COUNT_MISS, REG_COUNT_STRAY, REG_COUNT_DISCARD)

# Abstract crossing point and the quiet time the generator must keep around it
CROSSING_DELAY = 20
CROSSING_MARGIN = 300
CROSSING_SPACING = 30
STATUS_QUIET = 100
FAC_GUARD = 64
# A factor write is decided when its fourth beat comes this many cycles after the window of an
# element that read the same bank and subband: FAC reads come FOLD + 10 and FOLD + 11 cycles
# after the window, the first FAC write 3 cycles after the fourth beat
FAC_READ_CLEAR = FOLD + 9
RING_RESET_GUARD = 10
POINTER_GUARD = 2


class AmbiguousCase(Exception):
    """Stimulus reaches a case that the model does not decide; the generator must avoid it."""


# ARITHMETIC

def round_shift(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def saturate(value, width):
    high = (1 << (width - 1)) - 1
    low = -(1 << (width - 1))
    return max(low, min(high, value))


def to_signed(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        return value - (1 << width)
    return value


def to_unsigned(value, width):
    return value & ((1 << width) - 1)


def unpack_element(word):
    return [(to_signed(word >> (32 * a), 16), to_signed(word >> (32 * a + 16), 16)) for a in range(4)]


def pack_element(values):
    word = 0
    for a, (real, imag) in enumerate(values):
        word |= to_unsigned(real, 16) << (32 * a)
        word |= to_unsigned(imag, 16) << (32 * a + 16)
    return word


def residual(sample, reconstruction):
    return [(s[0] - r[0], s[1] - r[1]) for s, r in zip(sample, reconstruction)]


def unpack_prj_word(word):
    return [(to_signed(word >> (24 * a), 12), to_signed(word >> (24 * a + 12), 12)) for a in range(4)]


def pack_prj_word(coefficients):
    word = 0
    for a, (real, imag) in enumerate(coefficients):
        word |= to_unsigned(real, 12) << (24 * a)
        word |= to_unsigned(imag, 12) << (24 * a + 12)
    return word


def pack_chain(value):
    return to_unsigned(value[0], CHAIN_WIDTH) | (to_unsigned(value[1], CHAIN_WIDTH) << CHAIN_WIDTH)


def unpack_chain(word):
    return (to_signed(word, CHAIN_WIDTH), to_signed(word >> CHAIN_WIDTH, CHAIN_WIDTH))


def project(matrix, x, layers):
    y = []
    for layer in range(4):
        if not (layers >> layer) & 1:
            y.append((0, 0))
            continue
        real = 0
        imag = 0
        for antenna in range(4):
            p = matrix[layer][antenna]
            real += p[0] * x[antenna][0] - p[1] * x[antenna][1]
            imag += p[0] * x[antenna][1] + p[1] * x[antenna][0]
        y.append((saturate(round_shift(real, PROJ_SHIFT), CHAIN_WIDTH),
                  saturate(round_shift(imag, PROJ_SHIFT), CHAIN_WIDTH)))
    return y


LOWER_ENTRIES = ((1, 0), (2, 0), (2, 1), (3, 0), (3, 1), (3, 2))


def unpack_factor(beats):
    bits = 0
    for index, beat in enumerate(beats):
        bits |= beat << (64 * index)
    fields = [to_signed(bits >> (16 * i), 16) for i in range(16)]
    factor = {'diagonal': fields[0:4]}
    for index, entry in enumerate(LOWER_ENTRIES):
        factor[entry] = (fields[4 + 2 * index], fields[5 + 2 * index])
    return factor


def pack_factor(factor):
    fields = list(factor['diagonal'])
    for entry in LOWER_ENTRIES:
        fields.extend(factor[entry])
    bits = 0
    for i, field in enumerate(fields):
        bits |= to_unsigned(field, 16) << (16 * i)
    return [(bits >> (64 * index)) & ((1 << 64) - 1) for index in range(4)]


def whiten(factor, y):
    z = []
    for i in range(4):
        diagonal = factor['diagonal'][i]
        real = diagonal * y[i][0]
        imag = diagonal * y[i][1]
        for j in range(i):
            a, b = factor[(i, j)]
            real += a * y[j][0] - b * y[j][1]
            imag += a * y[j][1] + b * y[j][0]
        z.append((saturate(round_shift(real, WHITEN_SHIFT), CHAIN_WIDTH),
                  saturate(round_shift(imag, WHITEN_SHIFT), CHAIN_WIDTH)))
    return z


def chain_add(incoming, value):
    return (saturate(incoming[0] + value[0], CHAIN_WIDTH), saturate(incoming[1] + value[1], CHAIN_WIDTH))


def covariance_terms(sums):
    exact = []
    for i in range(4):
        exact.append(sums[i][0] * sums[i][0] + sums[i][1] * sums[i][1])
    for i, j in LOWER_ENTRIES:
        exact.append(sums[i][0] * sums[j][0] + sums[i][1] * sums[j][1])
        exact.append(sums[i][1] * sums[j][0] - sums[i][0] * sums[j][1])
    return [round_shift(e, COV_SHIFT) for e in exact]


# FRAMES AND CONFIGURATION

def frame_header(kind, slot, first=0, count=0, sync=FRAME_SYNC):
    return (sync << 48) | (kind << 44) | ((slot & 0xFF) << 36) | ((first & 0x3F) << 30) | ((count & 0x7F) << 23)


def parse_header(beat):
    return {
        'sync': (beat >> 48) & 0xFFFF,
        'kind': (beat >> 44) & 0xF,
        'slot': (beat >> 36) & 0xFF,
        'first': (beat >> 30) & 0x3F,
        'count': (beat >> 23) & 0x7F,
    }


def encode_frame(prbs, sb_size, symbols, layers, enable):
    return prbs | (sb_size << 12) | (symbols << 16) | (layers << 20) | (int(enable) << 24)


def decode_configuration(frame, rs_mask):
    configuration = {
        'prbs': frame & 0x1FF,
        'sb_size': (frame >> 12) & 0xF,
        'symbols': (frame >> 16) & 0xF,
        'layers': (frame >> 20) & 0xF,
        'enable': bool((frame >> 24) & 1),
        'rs_mask': rs_mask & 0x3FFF,
    }
    configuration['elements'] = 12 * configuration['prbs']
    if configuration['enable']:
        prbs = configuration['prbs']
        sb_size = configuration['sb_size']
        symbols = configuration['symbols']
        if not (1 <= prbs <= 273 and 1 <= sb_size <= 15 and 1 <= symbols <= 14):
            raise AmbiguousCase('configuration out of range')
        configuration['subbands'] = -(-prbs // sb_size)
        if configuration['subbands'] > 64:
            raise AmbiguousCase('more than 64 subbands')
        rs_symbols = [y for y in range(symbols) if (rs_mask >> y) & 1]
        configuration['first_rs'] = rs_symbols[0] if rs_symbols else None
        configuration['last_rs'] = rs_symbols[-1] if rs_symbols else None
    return configuration


def element_position(configuration, index):
    span = 12 * configuration['sb_size']
    subband = index // span
    last = min((subband + 1) * span, configuration['elements']) - 1
    return subband, index % span == 0, index == last


def older_slot(slot, mark):
    """A slot 1 to 127 before the mark's slot, modulo 256."""
    return 1 <= (mark - slot) % 256 <= 127


def layer_ranks(layers):
    ranks = []
    rank = 0
    for layer in range(4):
        if (layers >> layer) & 1:
            ranks.append((layer, rank))
            rank += 1
    return ranks


def ring_packet(hop, command, address, data, done=False):
    first = (0x80 if done else 0) | (hop & 0x7F)
    return [first, command, address] + [(data >> (8 * i)) & 0xFF for i in range(4)]


# CORE DOMAIN OF ONE NODE

class Readout:
    def __init__(self, slot, subbands, due):
        self.slot = slot
        self.subbands = subbands
        self.due = due
        self.index = 0
        self.presented = None
        self.data = None
        self.overrun = None

    def beat_count(self):
        return 8 * self.subbands + 2


class CoreNode:
    def __init__(self, name='node'):
        self.name = name
        self.prj = {}
        self.fac = {}
        self.fac_write = {}
        self.fac_read = {}
        self.cov_memory = {}
        self.reset_history = deque([1] * (RESET_OPEN + 1), maxlen=RESET_OPEN + 1)
        self.in_reset = False
        self.reset_end_cycle = None
        self.last_bcast_valid = 0
        self.status_log = []
        self.event_log = []
        self.activity = {'slot_start': [], 'header': [], 'enable': []}
        self._clear()
        self._log_status(0)

    # reset and status

    def _clear(self):
        self.placed = False
        self.position = 0
        self.tail = False
        self.active = decode_configuration(0, 0)
        self.active_slot = 0
        self.pending = None
        self.pending_slot = 0
        self.pending_valid = False
        self.slot_armed = None
        self.last_slot_frame = None
        self.rsmark_armed = None
        self.running = False
        self.current_slot = 0
        self.slot_done = True
        self.slot_configuration = None
        self.symbol = 0
        self.element = 0
        self.last_ant = None
        self.last_processed = None
        self.last_ant_processing_dropped = None
        self.samples = {}
        self.write_count = 0
        self.read_count = 0
        self.descriptors = deque()
        self.descriptor_symbol = None
        self.refused_symbol = None
        self.pointer_moves = deque(maxlen=8)
        self.retired = deque(maxlen=8)
        self.smp_refusal = None
        self.queue_refusal = None
        self.aligned = False
        self.schedule = {}
        self.chain_accepted = {}
        self.bcast_pipe = {}
        self.bcast_hunt = True
        self.parser = 'header'
        self.body = None
        self.accumulator = [0] * 16
        self.readout_scheduled = []
        self.readout_current = None
        self.readout_waiting = None
        self.flags = 0
        self.counters = {'drop': 0, 'miss': 0, 'stray': 0, 'discard': 0}

    def status_registers(self):
        status = (self.active_slot & 0xFF) | ((self.pending_slot & 0xFF) << 8)
        status |= int(self.pending_valid) << 16
        status |= int(self.active['enable']) << 17
        status |= int(self.running) << 18
        status |= int(self.placed) << 19
        return {
            REG_STATUS: status,
            REG_FLAGS: self.flags,
            REG_COUNT_DROP: self.counters['drop'],
            REG_COUNT_MISS: self.counters['miss'],
            REG_COUNT_STRAY: self.counters['stray'],
            REG_COUNT_DISCARD: self.counters['discard'],
        }

    def _log_status(self, cycle):
        registers = self.status_registers()
        if not self.status_log or self.status_log[-1][1] != registers:
            self.status_log.append((cycle, registers))

    def register_value(self, address, cycle):
        quiet_from = cycle - STATUS_QUIET * RING_PERIOD
        value = None
        for when, registers in self.status_log:
            if when > cycle:
                break
            if when > quiet_from and value is not None and registers[address] != value:
                raise AmbiguousCase('%s: register %02x changes within the quiet time before cycle %d'
                                    % (self.name, address, cycle))
            value = registers[address]
        if address == REG_STATUS and self.running and self.slot_done:
            raise AmbiguousCase('%s: STATUS read after the last element of a running slot' % self.name)
        return value

    def _flag(self, flag):
        self.flags |= 1 << flag

    def _count(self, name, flag):
        self.counters[name] = min(COUNTER_MAX, self.counters[name] + 1)
        self._flag(flag)

    # crossing effects

    def apply(self, cycle, placement, frame, rs_mask, slot):
        if self.in_reset:
            raise AmbiguousCase('%s: APPLY reaches the core in reset' % self.name)
        self.placed = True
        self.position = placement & 0xF
        self.tail = bool((placement >> 4) & 1)
        self.pending = decode_configuration(frame, rs_mask)
        self.pending_slot = slot & 0xFF
        self.pending_valid = True
        self.event_log.append((cycle, 'apply', slot))
        self._log_status(cycle)

    def write_prj(self, cycle, address, word):
        if self.in_reset:
            raise AmbiguousCase('%s: PRJ word reaches the core in reset' % self.name)
        self.event_log.append((cycle, 'prj', address))
        if self.active['enable']:
            self._flag(FLAG_PRJ)
        else:
            self.prj[address & 0xFF] = word
        self._log_status(cycle)

    def clear(self, cycle):
        if self.in_reset:
            raise AmbiguousCase('%s: CLEAR reaches the core in reset' % self.name)
        self.flags = 0
        self.counters = {'drop': 0, 'miss': 0, 'stray': 0, 'discard': 0}
        self.event_log.append((cycle, 'clear', None))
        self._log_status(cycle)

    # one core cycle

    def step(self, cycle, rst_n, ant, rec, chain_in, bcast_in, cov_ready):
        """Inputs are None or the data of a valid beat; returns (chain_out, bcast_out, cov_beat, cov_taken)."""
        refused = 0 in self.reset_history
        self.reset_history.append(rst_n)
        if refused and not self.in_reset:
            if self.parser == 'body':
                raise AmbiguousCase('%s: core reset during a FACTOR frame' % self.name)
            self.in_reset = True
            if self.active['enable']:
                self.activity['enable'].append(cycle)
            self._clear()
            self.event_log.append((cycle, 'reset', None))
            self._log_status(cycle)
        elif not refused and self.in_reset:
            self.in_reset = False
            self.reset_end_cycle = cycle
        if self.in_reset:
            self.last_bcast_valid = int(bcast_in is not None)
            return None, None, None, False

        cov_beat, cov_taken = self._readout(cycle, cov_ready)
        chain_out = self._chain_output(cycle)
        bcast_out = self.bcast_pipe.pop(cycle - BCAST_LATENCY, None)

        self._chain_input(cycle, chain_in)
        self._bcast_input(cycle, bcast_in)
        taken = self._ant_input(cycle, ant)
        self._rec_input(cycle, rec, taken)
        self._log_status(cycle)
        return chain_out, bcast_out, cov_beat, cov_taken

    # chain

    def _chain_input(self, cycle, data):
        if data is None:
            return
        if self.placed and self.position == 0:
            if not self.running:
                raise AmbiguousCase('%s: chain_in beat at a head that is not running' % self.name)
            return
        self.chain_accepted[cycle] = (data, self.running and self.placed)

    def _chain_output(self, cycle):
        incoming = self.chain_accepted.pop(cycle - CHAIN_LATENCY, None)
        entry = self.schedule.pop(cycle, None)
        if entry is None:
            if incoming is None:
                return None
            if incoming[1]:
                self._count('stray', FLAG_STRAY)
            return incoming[0]
        record, layer = entry
        if self.placed and self.position == 0:
            value = (0, 0)
        elif incoming is None:
            value = (0, 0)
            self._count('miss', FLAG_MISS)
        else:
            value = unpack_chain(incoming[0])
        total = chain_add(value, record['z'][layer])
        record['sums'][layer] = total
        record['cycles'][layer] = cycle
        if record['rs'] and self.tail:
            if layer == record['last_layer']:
                self._covariance(cycle, record)
            return None
        return pack_chain(total)

    # covariance

    def _covariance(self, cycle, record):
        sums = [record['sums'].get(layer, (0, 0)) for layer in range(4)]
        terms = covariance_terms(sums)
        if record['sb_first']:
            self.accumulator = [saturate(t, COV_WIDTH) for t in terms]
        else:
            self.accumulator = [saturate(a + t, COV_WIDTH) for a, t in zip(self.accumulator, terms)]
        if not record['sb_last']:
            return
        # every readout from its last write-back until its status beat is taken
        live = [r for r in [self.readout_current, self.readout_waiting] + self.readout_scheduled if r is not None]
        for readout in live:
            if readout.overrun is None:
                if readout is self.readout_current and readout.index == readout.beat_count() - 1:
                    raise AmbiguousCase('%s: overrun while the status beat is presented' % self.name)
                readout.overrun = cycle + 1
        if live:
            self._flag(FLAG_OVERRUN)
        subband = record['subband']
        if record['cov_first']:
            self.cov_memory[subband] = list(self.accumulator)
        else:
            if subband not in self.cov_memory:
                raise AmbiguousCase('%s: covariance accumulated onto unwritten memory' % self.name)
            self.cov_memory[subband] = [saturate(m + a, COV_WIDTH)
                                        for m, a in zip(self.cov_memory[subband], self.accumulator)]
        if record['cov_final'] and subband == record['subbands'] - 1:
            self.readout_scheduled.append(Readout(record['slot'], record['subbands'], cycle + READOUT_DELAY))

    def _readout_data(self, readout, cycle):
        index = readout.index
        if index == 0:
            return frame_header(FRAME_COV_HEADER, readout.slot, 0, readout.subbands)
        if index == readout.beat_count() - 1:
            complete = 1 if readout.overrun is None else 0
            return frame_header(FRAME_COV_STATUS, readout.slot) | complete
        if readout.overrun is not None and cycle >= readout.overrun:
            return 0
        subband = (index - 1) // 8
        beat = (index - 1) % 8
        if subband not in self.cov_memory:
            raise AmbiguousCase('%s: readout of unwritten covariance memory' % self.name)
        entries = self.cov_memory[subband]
        return to_unsigned(entries[2 * beat], 32) | (to_unsigned(entries[2 * beat + 1], 32) << 32)

    def _readout(self, cycle, ready):
        for readout in [r for r in self.readout_scheduled if r.due == cycle]:
            self.readout_scheduled.remove(readout)
            if self.readout_current is None:
                self.readout_current = readout
                readout.presented = cycle
            else:
                self.readout_waiting = readout
        readout = self.readout_current
        if readout is None or readout.presented is None or readout.presented > cycle:
            return None, False
        if readout.presented == cycle:
            readout.data = self._readout_data(readout, cycle)
        data = readout.data
        if not ready:
            return data, False
        readout.index += 1
        if readout.index == readout.beat_count():
            self.readout_current = None
            if self.readout_waiting is not None:
                self.readout_current = self.readout_waiting
                self.readout_waiting = None
                self.readout_current.presented = cycle + 1
        else:
            readout.presented = cycle + 1
        return data, True

    # broadcast

    def _bcast_input(self, cycle, data):
        valid = data is not None
        if self.bcast_hunt:
            if self.reset_end_cycle == cycle and valid and not self.last_bcast_valid:
                raise AmbiguousCase('%s: broadcast beat in the first cycle after reset with valid low before'
                                    % self.name)
            self.last_bcast_valid = int(valid)
            if not valid:
                self.bcast_hunt = False
            return
        self.last_bcast_valid = int(valid)
        if valid:
            self.bcast_pipe[cycle] = data
        self._parse(cycle, data)

    def _abort(self, to_hunt):
        self._flag(FLAG_ABORT)
        self.parser = 'hunt' if to_hunt else 'header'
        self.body = None

    def _parse(self, cycle, data):
        valid = data is not None
        if self.parser == 'hunt':
            if not valid:
                self.parser = 'header'
            return
        if self.parser == 'body':
            if not valid:
                self._abort(False)
                return
            body = self.body
            body['beats'].append(data)
            if len(body['beats']) == 4:
                if not body['refused']:
                    key = (body['slot'] % 2, body['first'] + body['done'])
                    if cycle - self.fac_read.get(key, -FAC_READ_CLEAR) < FAC_READ_CLEAR:
                        raise AmbiguousCase('%s: factor write close to a whitening read' % self.name)
                    self.fac[key] = unpack_factor(body['beats'])
                    self.fac_write[key] = cycle
                body['done'] += 1
                body['beats'] = []
            if body['done'] == body['count']:
                self.parser = 'header'
                self.body = None
            return
        if not valid:
            return
        header = parse_header(data)
        kind = header['kind']
        if header['sync'] != FRAME_SYNC or kind not in (FRAME_SLOT, FRAME_FACTOR, FRAME_RSMARK):
            self._abort(True)
            return
        lead = SLOT_LEAD - HOP_DELAY * self.position
        if kind != FRAME_FACTOR:
            self.activity['header'].append(cycle)
        if kind == FRAME_SLOT:
            self.last_slot_frame = (header['slot'], cycle)
            if self.placed:
                self.slot_armed = (cycle + lead, header['slot'])
            return
        if kind == FRAME_RSMARK:
            if self.placed:
                self.rsmark_armed = (cycle + lead, header['slot'])
            return
        first = header['first']
        count = header['count']
        if count == 0 or first + count > 64:
            self._abort(True)
            return
        refused = self._refused(self.last_slot_frame, header['slot'], cycle)
        if refused:
            self._flag(FLAG_REFUSED)
        self.parser = 'body'
        self.body = {'slot': header['slot'], 'first': first, 'count': count,
                     'refused': refused, 'beats': [], 'done': 0}

    @staticmethod
    def _refused(last_slot_frame, slot, cycle):
        if last_slot_frame is None:
            return False
        announced, header_cycle = last_slot_frame
        return slot % 2 == announced % 2 or cycle - header_cycle < FACTOR_HOLD

    # element streams

    def _slot_start(self, cycle):
        start, slot = self.slot_armed
        self.slot_armed = None
        was_running = self.running
        if self.pending_valid and self.pending_slot == slot:
            self.active = self.pending
            self.active_slot = slot
            self.pending_valid = False
        self.running = bool(self.active['enable'])
        if self.running != was_running:
            self.activity['enable'].append(cycle)
        if was_running and not self.running and self.schedule:
            raise AmbiguousCase('%s: node leaves running with contributions in flight' % self.name)
        if self.descriptors and self.descriptors[-1]['complete'] is None:
            self.descriptors[-1]['complete'] = cycle
            self.descriptors[-1]['cut'] = True
            self._retire(cycle)
        self.current_slot = slot
        self.slot_configuration = self.active
        self.slot_done = False
        self.symbol = 0
        self.element = 0
        self.activity['slot_start'].append(cycle)
        self.event_log.append((cycle, 'slot_start', slot))

    def _advance(self, cycle):
        configuration = self.slot_configuration
        self.element += 1
        if self.element == configuration['elements']:
            if self.descriptors and self.descriptors[-1]['key'] == (self.current_slot, self.symbol):
                self.descriptors[-1]['complete'] = cycle
                self._retire(cycle)
            self.element = 0
            self.symbol += 1
            if self.symbol == configuration['symbols']:
                self.slot_done = True

    def _ant_input(self, cycle, data):
        if data is None or not self.placed:
            return False
        if self.slot_armed is not None and cycle >= self.slot_armed[0]:
            self._slot_start(cycle)
        if not self.running or self.slot_done:
            return False
        configuration = self.slot_configuration
        rs = bool((configuration['rs_mask'] >> self.symbol) & 1)
        if self.last_ant is not None and cycle - self.last_ant < FOLD:
            if self.last_ant_processing_dropped == self.last_ant:
                raise AmbiguousCase('%s: antenna element after a processing drop' % self.name)
            self._count('drop', FLAG_DROP)
            self._advance(cycle)
            return False
        self.last_ant = cycle
        taken = False
        if rs:
            self._store(cycle, data)
        elif self.last_processed is not None and cycle - self.last_processed < FOLD:
            self._count('drop', FLAG_DROP)
            self.last_ant_processing_dropped = cycle
        else:
            self.last_processed = cycle
            subband, first, last = element_position(configuration, self.element)
            tag = self._tag(configuration, self.current_slot, subband, first, last, False, None)
            x = unpack_element(data)
            self._process(cycle, x, tag)
            taken = True
        self._advance(cycle)
        return taken

    def _tag(self, configuration, slot, subband, first, last, rs, descriptor):
        return {'rs': rs, 'slot': slot, 'subband': subband, 'sb_first': first, 'sb_last': last,
                'layers': configuration['layers'], 'subbands': configuration['subbands'],
                'cov_first': descriptor['cov_first'] if descriptor else False,
                'cov_final': descriptor['cov_final'] if descriptor else False}

    def _store(self, cycle, data):
        configuration = self.slot_configuration
        key = (self.current_slot, self.symbol)
        if self.refused_symbol == key:
            self._flag(FLAG_OVERFLOW)
            return
        occupancy = self.write_count - self.read_count
        recent = sum(moved for when, moved in self.pointer_moves if when >= cycle - POINTER_GUARD)
        smp_full = occupancy >= SMP_DEPTH
        if smp_full != (occupancy + recent >= SMP_DEPTH):
            raise AmbiguousCase('%s: sample meets SMP full within %d cycles of a pairing' % (self.name, POINTER_GUARD))
        if self.descriptor_symbol != key:
            recent = sum(1 for when in self.retired if cycle - when <= POINTER_GUARD)
            if (len(self.descriptors) >= DESCRIPTOR_DEPTH) != (len(self.descriptors) + recent >= DESCRIPTOR_DEPTH):
                raise AmbiguousCase('%s: new RS symbol within %d cycles of a descriptor leaving'
                                    % (self.name, POINTER_GUARD))
            if len(self.descriptors) >= DESCRIPTOR_DEPTH:
                if any(d['cut'] for d in self.descriptors):
                    raise AmbiguousCase('%s: descriptor FIFO full with a cut symbol in it' % self.name)
                self.refused_symbol = key
                self.descriptor_symbol = key
                self.queue_refusal = cycle
                self._flag(FLAG_OVERFLOW)
                return
        if smp_full:
            self.smp_refusal = cycle
            if self.descriptor_symbol != key:
                self.refused_symbol = key
                self.descriptor_symbol = key
            self._flag(FLAG_OVERFLOW)
            return
        if self.descriptor_symbol != key:
            self.descriptor_symbol = key
            self.descriptors.append({
                'slot': self.current_slot, 'key': key, 'configuration': configuration, 'start': self.write_count,
                'count': 0, 'complete': None, 'cut': False,
                'cov_first': self.symbol == configuration['first_rs'],
                'cov_final': self.symbol == configuration['last_rs'],
            })
        self.samples[self.write_count % SMP_DEPTH] = (data, cycle + 1)
        self.write_count += 1
        self.descriptors[-1]['count'] += 1

    def _retire(self, cycle):
        """Descriptors leave the FIFO once their symbol is complete and all their samples are paired."""
        while self.descriptors:
            oldest = self.descriptors[0]
            if oldest['complete'] is None or self.read_count < oldest['start'] + oldest['count']:
                return
            self._leave(cycle)

    def _leave(self, cycle):
        self.descriptors.popleft()
        self.retired.append(cycle)
        if self.queue_refusal == cycle:
            raise AmbiguousCase('%s: descriptor leaves in the cycle of a refused store' % self.name)

    def _move_pointer(self, cycle, value):
        moved = value - self.read_count
        if self.smp_refusal == cycle:
            raise AmbiguousCase('%s: pairing in the cycle of a sample refused for SMP full' % self.name)
        self.pointer_moves.append((cycle, moved))
        self.read_count = value

    def _sample_available(self, cycle):
        if self.read_count >= self.write_count:
            return False
        return self.samples[self.read_count % SMP_DEPTH][1] <= cycle

    def _take_sample(self, cycle):
        index = self.read_count
        descriptor = next(d for d in self.descriptors if d['start'] <= index < d['start'] + d['count'])
        data = self.samples[index % SMP_DEPTH][0]
        self._move_pointer(cycle, index + 1)
        self._retire(cycle)
        return data, descriptor, index - descriptor['start']

    def _rec_input(self, cycle, data, ant_taken):
        if data is None or not self.placed or not self.running:
            return
        if self.rsmark_armed is not None and cycle >= self.rsmark_armed[0]:
            slot = self.rsmark_armed[1]
            self.rsmark_armed = None
            dropped = False
            while self.descriptors and older_slot(self.descriptors[0]['slot'], slot):
                if self.descriptors[0]['complete'] is None:
                    self.refused_symbol = self.descriptors[0]['key']
                self._leave(cycle)
                dropped = True
            match = bool(self.descriptors) and self.descriptors[0]['slot'] == slot
            if match and self.read_count > self.descriptors[0]['start']:
                raise AmbiguousCase('%s: RSMARK after samples of its slot were paired' % self.name)
            if dropped:
                self._move_pointer(cycle, self.descriptors[0]['start'] if self.descriptors else self.write_count)
            self.aligned = match
        if not self.aligned:
            self._count('discard', FLAG_DISCARD)
            return
        if not self._sample_available(cycle):
            self._count('discard', FLAG_DISCARD)
            self.aligned = False
            return
        sample, descriptor, index = self._take_sample(cycle)
        if ant_taken or (self.last_processed is not None and cycle - self.last_processed < FOLD):
            self._count('drop', FLAG_DROP)
            return
        self.last_processed = cycle
        configuration = descriptor['configuration']
        subband, first, last = element_position(configuration, index)
        tag = self._tag(configuration, descriptor['slot'], subband, first, last, True, descriptor)
        x = residual(unpack_element(sample), unpack_element(data))
        self._process(cycle, x, tag)

    def _process(self, cycle, x, tag):
        subband = tag['subband']
        layers = tag['layers']
        matrix = []
        for layer in range(4):
            if (layers >> layer) & 1:
                address = 4 * subband + layer
                if address not in self.prj:
                    raise AmbiguousCase('%s: PRJ word %d never written' % (self.name, address))
                matrix.append(unpack_prj_word(self.prj[address]))
            else:
                matrix.append(None)
        y = project(matrix, x, layers)
        ranks = layer_ranks(layers)
        if not ranks:
            if tag['rs'] and self.tail:
                raise AmbiguousCase('%s: RS element without an active layer at the tail' % self.name)
            self.event_log.append((cycle, 'element', dict(tag)))
            return
        if tag['rs']:
            z = y
        else:
            bank = tag['slot'] % 2
            if (bank, subband) not in self.fac:
                raise AmbiguousCase('%s: factor bank %d subband %d never written' % (self.name, bank, subband))
            if cycle - self.fac_write.get((bank, subband), -FAC_GUARD) < FAC_GUARD:
                raise AmbiguousCase('%s: whitening read close to a factor write' % self.name)
            self.fac_read[(bank, subband)] = cycle
            z = whiten(self.fac[(bank, subband)], y)
        record = dict(tag)
        record.update({'z': z, 'sums': {}, 'cycles': {}, 'window': cycle, 'last_layer': ranks[-1][0]})
        for layer, rank in ranks:
            chain_cycle = cycle + ELEMENT_LATENCY + CHAIN_LATENCY * self.position + rank
            if chain_cycle in self.schedule:
                raise AmbiguousCase('%s: two contributions for chain cycle %d' % (self.name, chain_cycle))
            self.schedule[chain_cycle] = (record, layer)
        self.event_log.append((cycle, 'element', record))


# RING DOMAIN OF ONE NODE

class RingStage:
    def __init__(self, core, name='ring'):
        self.core = core
        self.name = name
        self.reset_history = deque([1] * (RESET_OPEN + 1), maxlen=RESET_OPEN + 1)
        self.in_reset = False
        self.reset_end = None
        self.last_valid = 0
        self.crossings = []
        self.last_crossing_write = None
        self.reads = []
        self._clear()

    def _clear(self):
        self.shadows = {address: 0 for address in SHADOW_MASKS}
        self.busy = 0
        self.pipe = {}
        self.hunt = True
        self.index = None
        self.addressed = False
        self.command = None
        self.address = None
        self.data = 0
        self.read_value = None

    def register(self, address, ring_cycle):
        if address in SHADOW_MASKS:
            return self.shadows[address]
        if address in CORE_REGISTERS:
            if self.reset_end is not None and ring_cycle - self.reset_end < STATUS_QUIET:
                raise AmbiguousCase('%s: status read too soon after a ring reset' % self.name)
            if self.last_crossing_write is not None and ring_cycle - self.last_crossing_write < CROSSING_SPACING:
                raise AmbiguousCase('%s: status read while the crossing may be busy' % self.name)
            value = self.core.register_value(address, ring_cycle * RING_PERIOD)
            if address == REG_FLAGS:
                value |= self.busy << FLAG_BUSY
            self.reads.append((ring_cycle, address, value))
            return value
        return 0

    def _crossing(self, ring_cycle, kind, payload):
        if self.last_crossing_write is not None and ring_cycle - self.last_crossing_write < CROSSING_SPACING:
            raise AmbiguousCase('%s: crossing write while the crossing may be busy' % self.name)
        self.last_crossing_write = ring_cycle
        self.crossings.append(((ring_cycle + 1) * RING_PERIOD + CROSSING_DELAY, kind, payload))

    def _write(self, ring_cycle):
        address = self.address
        data = self.data
        if address in SHADOW_MASKS:
            if data & ~SHADOW_MASKS[address]:
                raise AmbiguousCase('%s: write sets bits outside the fields of %02x' % (self.name, address))
            self.shadows[address] = data
            if address == REG_PRJ_DATA3:
                word = 0
                for i in range(4):
                    word |= self.shadows[REG_PRJ_DATA0 + i] << (32 * i)
                self._crossing(ring_cycle, 'prj', (self.shadows[REG_PRJ_ADDR], word))
        elif address == REG_APPLY:
            if data & ~0xFF:
                raise AmbiguousCase('%s: APPLY data outside its field' % self.name)
            self._crossing(ring_cycle, 'apply', (self.shadows[REG_PLACEMENT], self.shadows[REG_FRAME],
                                                 self.shadows[REG_RS_MASK], data & 0xFF))
        elif address == REG_CLEAR:
            self.busy = 0
            self._crossing(ring_cycle, 'clear', None)

    def step(self, ring_cycle, rst_n, data):
        """data is None or the byte of a valid beat; returns the output byte or None."""
        refused = 0 in self.reset_history
        self.reset_history.append(rst_n)
        if refused and not self.in_reset:
            if self.last_crossing_write is not None and ring_cycle - self.last_crossing_write < RING_RESET_GUARD:
                raise AmbiguousCase('%s: ring reset while a crossing may be in flight' % self.name)
            self.in_reset = True
            self._clear()
        elif not refused and self.in_reset:
            self.in_reset = False
            self.reset_end = ring_cycle
        if self.in_reset:
            self.last_valid = int(data is not None)
            return None
        output = self.pipe.pop(ring_cycle - 2, None)
        valid = data is not None
        if self.hunt:
            if self.reset_end == ring_cycle and valid and not self.last_valid:
                raise AmbiguousCase('%s: ring byte in the first cycle after reset with valid low before'
                                    % self.name)
            self.last_valid = int(valid)
            if not valid:
                self.hunt = False
            return output
        self.last_valid = int(valid)
        if not valid:
            self.index = None
            return output
        self.index = 0 if self.index is None else self.index + 1
        byte = data
        index = self.index
        if index == 0:
            done = byte >> 7
            hop = byte & 0x7F
            self.addressed = not done and hop == 0
            if self.addressed:
                byte = 0x80
            elif not done:
                byte = hop - 1
            self.command = None
            self.address = None
            self.data = 0
        elif index == 1:
            self.command = byte
        elif index == 2:
            self.address = byte
        elif index <= 6:
            self.data |= byte << (8 * (index - 3))
            if self.addressed and self.command == 2:
                if index == 3:
                    self.read_value = self.register(self.address, ring_cycle)
                byte = (self.read_value >> (8 * (index - 3))) & 0xFF
            if index == 6 and self.addressed and self.command == 1:
                self._write(ring_cycle)
        self.pipe[ring_cycle] = byte
        return output


# CHAIN OF NODES

class Stimulus:
    """Sparse stimulus of a chain of nodes 0 to position; the node at position is the one under test."""

    def __init__(self, position, cycles):
        self.position = position
        self.cycles = cycles
        self.ring_cycles = -(-cycles // RING_PERIOD)
        self.resets = {node: [(0, 0), (10, 1)] for node in range(position + 1)}
        self.ant = {}
        self.rec = {}
        self.root_bcast = {}
        self.head_chain = {}
        self.chain_override = {}
        self.ant_override = {}
        self.rec_override = {}
        self.bcast_override = {}
        self.cov_ready = [(0, 1)]
        self.ring_resets = [(0, 0), (3, 1)]
        self.ring_bytes = {}
        self.upstream = []
        self.preload = {}


def _levels(changes, length):
    values = [0] * length
    ordered = sorted(changes)
    for index, (start, value) in enumerate(ordered):
        end = ordered[index + 1][0] if index + 1 < len(ordered) else length
        for cycle in range(start, min(end, length)):
            values[cycle] = value
    return values


def simulate(stimulus):
    position = stimulus.position
    cycles = stimulus.cycles
    nodes = [CoreNode('node%d' % index) for index in range(position + 1)]
    dut = nodes[position]
    ring = RingStage(dut)
    for index, words in stimulus.preload.items():
        nodes[index].prj.update(words)
    resets = {index: _levels(changes, cycles) for index, changes in stimulus.resets.items()}
    ready = _levels(stimulus.cov_ready, cycles)
    ring_reset = _levels(stimulus.ring_resets, stimulus.ring_cycles)
    upstream = sorted(stimulus.upstream, key=lambda action: action[0])
    upstream_index = 0
    pending_crossings = []

    inputs = []
    outputs = []
    cov_taken = []
    ring_inputs = []
    ring_outputs = []
    for cycle in range(cycles):
        if cycle % RING_PERIOD == 0:
            ring_cycle = cycle // RING_PERIOD
            byte = stimulus.ring_bytes.get(ring_cycle)
            ring_inputs.append((ring_reset[ring_cycle], byte))
            out = ring.step(ring_cycle, ring_reset[ring_cycle], byte)
            ring_outputs.append(out)
            while ring.crossings:
                pending_crossings.append(ring.crossings.pop(0))
        while pending_crossings and pending_crossings[0][0] == cycle:
            _, kind, payload = pending_crossings.pop(0)
            if kind == 'apply':
                dut.apply(cycle, *payload)
            elif kind == 'prj':
                dut.write_prj(cycle, *payload)
            else:
                dut.clear(cycle)
        while upstream_index < len(upstream) and upstream[upstream_index][0] == cycle:
            _, nodes_hit, frame, rs_mask, slot = upstream[upstream_index]
            for index in nodes_hit:
                nodes[index].apply(cycle, index, frame, rs_mask, slot)
            upstream_index += 1

        chain = stimulus.head_chain.get(cycle)
        bcast = stimulus.root_bcast.get(cycle)
        elements = stimulus.ant.get(cycle)
        reconstructions = stimulus.rec.get(cycle)
        for index, node in enumerate(nodes):
            ant = elements[index] if elements is not None else None
            rec = reconstructions[index] if reconstructions is not None else None
            rst_n = resets[index][cycle]
            cov = ready[cycle] if index == position else 1
            if index == position:
                if cycle in stimulus.chain_override:
                    chain = stimulus.chain_override[cycle]
                if cycle in stimulus.bcast_override:
                    bcast = stimulus.bcast_override[cycle]
                if cycle in stimulus.ant_override:
                    ant = stimulus.ant_override[cycle]
                if cycle in stimulus.rec_override:
                    rec = stimulus.rec_override[cycle]
                inputs.append((rst_n, ant, rec, chain, bcast, cov))
            chain_out, bcast_out, cov_beat, taken = node.step(cycle, rst_n, ant, rec, chain, bcast, cov)
            chain = chain_out
            bcast = bcast_out
        outputs.append((chain, bcast))
        if taken:
            cov_taken.append((cycle, cov_beat))

    for when, kind, payload in ring.crossings + pending_crossings:
        if when < cycles:
            raise RuntimeError('crossing effect lost')
    _check_crossings(dut)
    return {
        'inputs': inputs,
        'outputs': outputs,
        'cov': cov_taken,
        'ring_inputs': ring_inputs,
        'ring_outputs': ring_outputs,
        'nodes': nodes,
        'ring': ring,
    }


def _check_crossings(core):
    resets = [cycle for cycle, kind, _ in core.event_log if kind == 'reset']
    for cycle, kind, detail in core.event_log:
        if kind == 'apply':
            for start in core.activity['slot_start'] + core.activity['header']:
                if abs(start - cycle) < CROSSING_MARGIN:
                    raise AmbiguousCase('%s: APPLY effect at %d within the margin of a slot start or header at %d'
                                        % (core.name, cycle, start))
            for reset_cycle in resets:
                if abs(reset_cycle - cycle) < CROSSING_MARGIN:
                    raise AmbiguousCase('%s: APPLY effect near a core reset' % core.name)
        elif kind == 'prj':
            for change in core.activity['enable']:
                if abs(change - cycle) < CROSSING_MARGIN:
                    raise AmbiguousCase('%s: PRJ word at %d near an enable change at %d'
                                        % (core.name, cycle, change))
        elif kind == 'clear':
            previous = None
            for when, registers in core.status_log:
                counted = [registers[address] for address in CORE_REGISTERS if address != REG_STATUS]
                if previous is not None and counted != previous and when != cycle \
                        and abs(when - cycle) < CROSSING_MARGIN:
                    raise AmbiguousCase('%s: flags or counters change near CLEAR at %d' % (core.name, cycle))
                previous = counted
