# ------------------------------------------------------------------------------
# prbs.py   PRBS31 test pattern, generator and checker
# ------------------------------------------------------------------------------

# A reference holds 31 consecutive pattern bits, bit 0 the earliest, so the
# seed b(0) to b(30) is all ones. The bits that follow a reference are fixed
# by it: b(n) = b(n-31) xor b(n-28).

ORDER = 31
TAP = 28
REFERENCE_MASK = (1 << ORDER) - 1
SEED = REFERENCE_MASK

PAYLOAD_BITS = 256
PAYLOAD_MASK = (1 << PAYLOAD_BITS) - 1
TAIL_SHIFT = 1 + PAYLOAD_BITS - ORDER

FAIL_ERRORS = 32
LOSS_BLOCKS = 4
COUNTER_MAX = 0xFFFFFFFF

# The recurrence reaches 31 bits back, so up to 28 new bits depend on the
# reference alone.
CHUNK_BITS = ORDER - (ORDER - TAP)


def _mask(width):
    return (1 << width) - 1


# ------------------------------------------------------------------------------
# Pattern
# ------------------------------------------------------------------------------

def follow(reference, count):
    """The count bits after a reference, and the reference at their end."""
    value = 0
    done = 0
    while done < count:
        step = min(CHUNK_BITS, count - done)
        bits = (reference ^ (reference >> (ORDER - TAP))) & _mask(step)
        reference = ((reference >> step) | (bits << (ORDER - step))) & REFERENCE_MASK
        value |= bits << done
        done += step
    return value, reference


def sequence_bitwise(count):
    # Plain form of the definition, used to cross-check the chunked one
    bits = [1] * min(count, ORDER)
    for n in range(ORDER, count):
        bits.append(bits[n - ORDER] ^ bits[n - TAP])
    return bits


def reference_at(position):
    """Reference that holds b(position - 31) to b(position - 1), position >= 31."""
    assert position >= ORDER
    _, reference = follow(SEED, position - ORDER)
    return reference


def bits_at(position, count):
    """b(position) to b(position + count - 1) as one value, b(position) in bit 0."""
    if position < ORDER:
        head = min(ORDER - position, count)
        value = _mask(head)
        if head < count:
            rest, _ = follow(SEED, count - head)
            value |= rest << head
        return value
    value, _ = follow(reference_at(position), count)
    return value


def block_of(payload):
    """All-data 257b block with header bit 0 = 1."""
    return 1 | ((payload & PAYLOAD_MASK) << 1)


def pattern_block(index):
    return block_of(bits_at(PAYLOAD_BITS * index, PAYLOAD_BITS))


class Pattern:
    """Pattern blocks in order from block 0, or from any bit position."""

    def __init__(self, position=0):
        self.position = position
        self.head = None
        if position < ORDER:
            self.head = bits_at(position, ORDER - position)
            self.reference = None
        else:
            self.reference = reference_at(position)

    def payload(self):
        if self.reference is None:
            # The seed's own bits come first
            head_bits = ORDER - self.position
            rest, self.reference = follow(SEED, PAYLOAD_BITS - head_bits)
            value = self.head | (rest << head_bits)
        else:
            value, self.reference = follow(self.reference, PAYLOAD_BITS)
        self.position += PAYLOAD_BITS
        return value

    def block(self):
        return block_of(self.payload())


# ------------------------------------------------------------------------------
# Generator
# ------------------------------------------------------------------------------

class Generator:
    """A receive or transmit generator on the data slots of one instance.

    lag is the number of data slots after an enabling or disabling write that
    still pass as before (0 to 2), which the slice may have prepared already.
    """

    def __init__(self):
        self.enabled = False
        self.pattern = None
        self.lag = 0

    def enable(self, lag=0):
        assert 0 <= lag <= 2
        self.enabled = True
        self.pattern = Pattern()
        self.lag = lag

    def disable(self, lag=0):
        assert 0 <= lag <= 2
        self.enabled = False
        self.lag = lag

    def reset(self):
        self.enabled = False
        self.pattern = None
        self.lag = 0

    def slot(self, am, data):
        if am:
            return data
        if self.lag:
            self.lag -= 1
            replacing = not self.enabled and self.pattern is not None
        else:
            replacing = self.enabled
        if not replacing:
            return data
        return self.pattern.block()


# ------------------------------------------------------------------------------
# Checker
# ------------------------------------------------------------------------------

class Checker:
    """A receive or transmit checker on the data slots of one instance.

    late is the number of checked blocks after a loss of lock that are still
    compared with the free-running reference (0 to 2). Their errors are not
    counted and they are not loaded from.
    """

    def __init__(self, late=0):
        assert 0 <= late <= 2
        self.late = late
        self.enabled = False
        self.errors = 0
        self.lock_loss = 0
        self._unlock()

    def _unlock(self):
        self.locked = False
        self.reference = None
        self.failing = 0
        self.free_blocks = 0

    def enable(self):
        self.enabled = True
        self._unlock()

    def disable(self):
        self.enabled = False
        self._unlock()

    def reset(self):
        self.enabled = False
        self._unlock()
        self.errors = 0
        self.lock_loss = 0

    def clear_errors(self):
        self.errors = 0

    def clear_lock_loss(self):
        self.lock_loss = 0

    def check(self, am, data):
        """Takes one block; gives the errors that it counted, or None."""
        if not self.enabled or am:
            return None
        payload = (data >> 1) & PAYLOAD_MASK

        if self.locked:
            expected, self.reference = follow(self.reference, PAYLOAD_BITS)
            errors = bin(payload ^ expected).count("1")
            self.errors = min(self.errors + errors, COUNTER_MAX)
            self.failing = self.failing + 1 if errors >= FAIL_ERRORS else 0
            if self.failing == LOSS_BLOCKS:
                self.lock_loss = min(self.lock_loss + 1, COUNTER_MAX)
                reference = self.reference
                self._unlock()
                if self.late:
                    self.reference = reference
                    self.free_blocks = self.late
            return errors

        if self.free_blocks:
            _, self.reference = follow(self.reference, PAYLOAD_BITS)
            self.free_blocks -= 1
            if not self.free_blocks:
                self.reference = None
            return None

        if self.reference is not None:
            expected, reference = follow(self.reference, PAYLOAD_BITS)
            if payload == expected:
                self.locked = True
                self.reference = reference
                return None

        # A tail of zeros is never loaded, so zero payloads never lock
        tail = data >> TAIL_SHIFT
        self.reference = tail if tail else None
        return None
