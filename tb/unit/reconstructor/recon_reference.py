import numpy as np

OUTPUTS, COLUMNS, MAX_ENABLED, MAX_PAIRS = 96, 224, 112, 112
KIND_VALUE, KIND_END, KIND_ABORT = 0, 1, 2


def outputs(matrix, pairs):
    """c_i of one frame from the matrix of its set and its (e, x, y) pairs."""
    acc = np.zeros(OUTPUTS, dtype=object)
    for e, x, y in pairs:
        if e >= MAX_PAIRS:
            continue
        acc = acc + matrix[:, 2 * e].astype(object) * x + matrix[:, 2 * e + 1].astype(object) * y
    return [max(-32768, min(32767, (int(a) + 16384) >> 15)) for a in acc]


def ones(value):
    return bin(value).count("1")


class SetControl:
    """Observable state of the set control, cycle by cycle.

    state() gives what the ports show during a cycle; clock() takes that
    cycle's inputs and moves to the next cycle. A swap request is held while
    an accepted mask write of the last four cycles is being stored and counted.
    """

    def __init__(self):
        self.matrix = np.zeros((2, OUTPUTS, COLUMNS), dtype=np.int64)
        self.reset()
        self.accepted_writes = 0
        self.refused_writes = 0
        self.accepted_swaps = 0
        self.refused_swaps = 0

    def reset(self):
        self.active = 0
        self.armed = 0
        self.draining = 0
        self.in_flight = [0, 0]
        self.masks = [0, 0]
        self.enabled = 0
        self.swap_refused = 0
        self.write_refused = 0
        self.held = False
        self.counting = [False, False, False, False]
        self.store = None

    def next_set(self):
        return self.active ^ self.armed

    def state(self):
        return (self.active, self.next_set(), int(self.armed or self.draining), self.enabled,
                self.masks[0], self.masks[1], self.masks[1 - self.active])

    def clock(self, reset, coef=None, mask=None, swap=False, start=False, done=None):
        if reset:
            self.reset()
            return
        idle = 1 - self.active
        pending = self.armed or self.draining
        busy = any(self.counting)
        request = (swap or self.held) and not busy
        self.held = (swap or self.held) and busy
        accept = request and not pending and ones(self.masks[idle]) <= MAX_ENABLED
        blocked = pending or accept
        swap_refused = int(request and not accept)
        write_refused = 0
        if coef is not None:
            address, data = coef
            if blocked or address >= OUTPUTS * COLUMNS:
                write_refused = 1
            else:
                self.matrix[idle, address // COLUMNS, address % COLUMNS] = data
        mask_accepted = False
        if mask is not None:
            word, data = mask
            if blocked or word > 4:
                write_refused = 1
            else:
                mask_accepted = True
        # an accepted mask word is stored one cycle after it is written
        if self.store is not None:
            store_set, store_word, store_data = self.store
            width = 16 if store_word == 4 else 32
            field = ((1 << width) - 1) << (32 * store_word)
            self.masks[store_set] = (self.masks[store_set] & ~field) | ((store_data << (32 * store_word)) & field)
        self.store = (idle, mask[0], mask[1]) if mask_accepted else None
        self.counting = [mask_accepted] + self.counting[:3]
        if coef is not None or mask is not None:
            if write_refused:
                self.refused_writes += (coef is not None) + (mask is not None)
            else:
                self.accepted_writes += (coef is not None) + (mask is not None)
        self.accepted_swaps += int(accept)
        self.refused_swaps += swap_refused

        enabled = ones(self.masks[self.active])
        taken = self.next_set()
        in_flight = list(self.in_flight)
        for set_bit in (0, 1):
            up = start and taken == set_bit
            down = done is not None and done == set_bit and in_flight[set_bit] > 0
            if up and not down:
                self.in_flight[set_bit] = min(15, in_flight[set_bit] + 1)
            elif down and not up:
                self.in_flight[set_bit] = in_flight[set_bit] - 1
        if start and self.armed:
            self.active ^= 1
            self.armed = 0
            self.draining = 1
        elif self.draining and in_flight[1 - self.active] == 0:
            self.draining = 0
        if accept:
            self.armed = 1
        self.enabled = enabled
        self.swap_refused = swap_refused
        self.write_refused = write_refused
        return taken if start else None
