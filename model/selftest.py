# ------------------------------------------------------------------------------
# selftest.py   Round-trip checks of the reference model
# ------------------------------------------------------------------------------

import random
import sys
import traceback

from .blocks import (BLOCK_TYPES, ERROR_BLOCK, IDLE_BLOCK, PAD_SLOT, RESTORE, control_block, data_block,
                     is_control, random_block, reverse_transcode, transcode)
from .instance import MARKER_SLOTS, receive_stream, transmit_blocks, transmit_stream
from .line import GROUP_BITS, WORD_BITS, SlotStream, receive, transmit
from .prbs import (COUNTER_MAX, PAYLOAD_BITS, SEED, Checker, Generator, Pattern, bits_at, block_of, follow,
                   pattern_block, reference_at, sequence_bitwise)
from .scrambler import Descrambler, Scrambler, scramble_bitwise

CHECKS = []


def check(function):
    CHECKS.append(function)
    return function


def random_slot(rng):
    return [random_block(rng) for _ in range(4)]


# ------------------------------------------------------------------------------
# Blocks and transcoding
# ------------------------------------------------------------------------------

@check
def pad_layout():
    # Four idle blocks: header 0, flags 0000, retained nibble 0xE, three full payloads
    expected = 0xE << 5
    for index in range(3):
        expected |= 0x1E << (65 + 64 * index)
    assert PAD_SLOT == expected, hex(PAD_SLOT)
    assert IDLE_BLOCK == 0x79
    assert (ERROR_BLOCK >> 10) & 0x7F == 0x1E and (ERROR_BLOCK >> 59) & 0x7F == 0x1E


@check
def restore_table():
    for nibble, value in RESTORE.items():
        assert value & 0xF == nibble
    assert len(BLOCK_TYPES) == 15


@check
def transcode_round_trip():
    rng = random.Random(11)
    patterns = set()
    for _ in range(4000):
        blocks = random_slot(rng)
        value = transcode(blocks)
        assert value < (1 << 257)
        assert reverse_transcode(value) == blocks
        patterns.add(tuple(is_control(block) for block in blocks))
    assert len(patterns) == 16

    # Every block type in every position of the first control block
    for block_type in BLOCK_TYPES:
        for position in range(4):
            blocks = [data_block(rng.getrandbits(64)) for _ in range(4)]
            blocks[position] = control_block(block_type | (rng.getrandbits(56) << 8))
            assert reverse_transcode(transcode(blocks)) == blocks


@check
def all_data_layout():
    blocks = [data_block(0x0123456789ABCDEF * (index + 1)) for index in range(4)]
    value = transcode(blocks)
    assert value & 1
    assert (value >> 1) & ((1 << 64) - 1) == 0x0123456789ABCDEF


# ------------------------------------------------------------------------------
# Scrambler
# ------------------------------------------------------------------------------

@check
def scrambler_against_bit_serial():
    rng = random.Random(12)
    bits = [rng.getrandbits(1) for _ in range(3000)]
    value = sum(bit << index for index, bit in enumerate(bits))
    scrambler = Scrambler()
    result = 0
    done = 0
    for width in (257, 257, 1, 58, 39, 40, 2000, 348):
        result |= scrambler.scramble(value >> done, width) << done
        done += width
    reference = scramble_bitwise(bits)
    assert all((result >> index) & 1 == reference[index] for index in range(3000))
    assert Descrambler().descramble(result, 3000) == value


@check
def descrambler_self_synchronizes():
    rng = random.Random(13)
    value = rng.getrandbits(1000)
    line = Scrambler(rng.getrandbits(58)).scramble(value, 1000)
    plain = Descrambler(rng.getrandbits(58)).descramble(line, 1000)
    assert plain >> 58 == value >> 58


# ------------------------------------------------------------------------------
# 400G side
# ------------------------------------------------------------------------------

@check
def transmit_receive_round_trip():
    rng = random.Random(14)
    for period in (40, 120, 1280):
        slots = []

        def next_slot():
            slot = random_slot(rng)
            if rng.random() < 0.05:
                slot[2] = None
            slots.append(slot)
            return slot

        word_count = 700
        result = transmit(next_slot, period, word_count)
        assert result.spine == slots

        # Marker groups are sent as zeros, every period
        for index, mark in enumerate(result.marks):
            if mark is not None:
                start = index * WORD_BITS + mark
                assert start % (period * 257) == 0
        assert result.marks[0] == 0

        stream = 0
        for index, word in enumerate(result.words):
            stream |= word << (index * WORD_BITS)
        for start in range(0, word_count * WORD_BITS, period * 257):
            assert (stream >> start) & ((1 << GROUP_BITS) - 1) == 0

        # The receive path recovers every complete data slot
        lines = [(1, word, mark) for word, mark in zip(result.words, result.marks)]
        aligner = receive(lines)
        assert aligner.lock_loss == 0 and aligner.bad_pads == 0
        sent = [[ERROR_BLOCK if block is None else block for block in slot] for slot in slots]
        assert aligner.slots == sent[:len(aligner.slots)]
        assert len(sent) - len(aligner.slots) <= 2
        assert sum(result.errors) == sum(slot.count(None) for slot in slots)

        # Data slot starts fall in the words named
        for number, word in enumerate(result.slot_words[:len(aligner.slots)]):
            assert aligner.slot_lines[number] >= word


@check
def receive_lock_loss():
    rng = random.Random(15)
    stream = SlotStream()
    stream.add_raw(rng.getrandbits(1000), 1000)
    expected = []
    cuts = (0, 100, 0, 256, 1, 0)
    for cut in cuts:
        stream.add_group(rng.getrandbits(GROUP_BITS))
        stream.add_pad()
        stream.add_pad()
        for _ in range(rng.randrange(3, 40)):
            slot = random_slot(rng)
            expected.append(slot)
            stream.add_data(slot)
        if cut:
            stream.add_fragment(random_slot(rng), cut)
    stream.add_group(rng.getrandbits(GROUP_BITS))
    count = stream.bit_count // WORD_BITS
    words = stream.words(count)
    marks = stream.marks(count)
    lines = []
    for word, mark in zip(words, marks):
        while rng.random() < 0.1:
            lines.append((0, rng.getrandbits(WORD_BITS), None))
        lines.append((1, word, mark))
    aligner = receive(lines)
    assert aligner.slots == expected
    assert aligner.lock_loss == sum(1 for cut in cuts if cut)
    assert aligner.groups == len(cuts) + 1
    assert aligner.bad_pads == 0


# ------------------------------------------------------------------------------
# Shim side
# ------------------------------------------------------------------------------

@check
def instance_streams():
    rng = random.Random(16)
    blocks = [random_block(rng) for _ in range(4 * 97)]
    period = 20
    stream = transmit_stream(blocks, period, rng)
    assert transmit_blocks(stream) == blocks
    for index, (am, _) in enumerate(stream):
        assert am == (index % period < MARKER_SLOTS)

    offered = receive_stream(blocks + blocks[:3], period)
    assert [am for am, _ in offered] == [am for am, _ in stream]
    assert all(data == 0 for am, data in offered if am)
    assert transmit_blocks(offered) == blocks


# ------------------------------------------------------------------------------
# PRBS31 test pattern
# ------------------------------------------------------------------------------

@check
def prbs_typed_from_definition():
    # Worked by hand from b(n) = b(n-31) xor b(n-28) and the all-ones seed
    bits = sequence_bitwise(160)
    assert bits[:31] == [1] * 31
    assert bits[31:59] == [0] * 28
    assert bits[59] == 1
    runs = "1" * 31 + "0" * 28 + "111" + "0" * 25 + "111111" + "0" * 22 + "111000111" + "0" * 19 + "1" * 12
    assert "".join(str(bit) for bit in bits[:len(runs)]) == runs

    # Payload words of 66b blocks 0 and 1 of pattern block 0
    block = pattern_block(0)
    assert block & 1
    assert (block >> 1) & ((1 << 64) - 1) == 0x3800_0000_7FFF_FFFF
    assert (block >> 65) & ((1 << 64) - 1) == 0x0E38_0000_1F80_0000
    assert block & 0xFFFF_FFFF == 0xFFFF_FFFF


@check
def prbs_chunked_against_bit_serial():
    bits = sequence_bitwise(4000)
    for n in range(31, 4000):
        assert bits[n] == bits[n - 31] ^ bits[n - 28]
    value, _ = follow(SEED, 4000 - 31)
    assert all((value >> (index - 31)) & 1 == bits[index] for index in range(31, 4000))
    for position in (0, 1, 30, 31, 32, 257, 1000, 3000):
        count = min(700, 4000 - position)
        value = bits_at(position, count)
        assert all((value >> index) & 1 == bits[position + index] for index in range(count)), position
    assert reference_at(31) == SEED
    assert max(len(run) for run in "".join(str(bit) for bit in bits).split("1")) <= 30


@check
def prbs_block_layout():
    bits = sequence_bitwise(256 * 6)
    pattern = Pattern()
    for index in range(6):
        block = pattern.block()
        assert block == pattern_block(index)
        assert block & 1
        for m in range(1, 257):
            assert (block >> m) & 1 == bits[256 * index + m - 1]

        # 66b block j carries b(256k + 64j) to b(256k + 64j + 63)
        for j, block66 in enumerate(reverse_transcode(block)):
            assert block66 & 0b11 == 0b10
            assert block66 >> 2 == bits_at(256 * index + 64 * j, 64)
    assert Pattern(300).payload() == bits_at(300, 256)
    assert Pattern(5).payload() == bits_at(5, 256)


@check
def prbs_generator():
    generator = Generator()
    assert generator.slot(0, 123) == 123
    generator.enable()
    out = [generator.slot(am, 77) for am in (1, 0, 0, 1, 1, 0)]
    assert out == [77, pattern_block(0), pattern_block(1), 77, 77, pattern_block(2)]
    generator.disable(lag=2)
    assert [generator.slot(0, 5) for _ in range(3)] == [pattern_block(3), pattern_block(4), 5]
    generator.enable(lag=1)
    assert [generator.slot(0, 9) for _ in range(3)] == [9, pattern_block(0), pattern_block(1)]
    generator.reset()
    assert generator.slot(0, 6) == 6


def stream_at(position, count):
    pattern = Pattern(position)
    return [block_of(pattern.payload()) for _ in range(count)]


@check
def prbs_checker_lock():
    rng = random.Random(21)
    for _ in range(20):
        blocks = stream_at(rng.randrange(31, 1 << 20), 6)
        checker = Checker()
        checker.enable()
        checker.check(0, blocks[0])
        assert not checker.locked
        checker.check(1, 0)
        assert not checker.locked
        checker.check(0, blocks[1])
        assert checker.locked
        for block in blocks[2:]:
            assert checker.check(0, block) == 0
        assert checker.errors == 0

    # The header bit is not compared, and a marker slot is skipped
    blocks = stream_at(999, 5)
    checker = Checker()
    checker.enable()
    checker.check(0, blocks[0] ^ 1)
    checker.check(0, blocks[1] ^ 1)
    assert checker.locked
    assert checker.check(1, 0) is None
    assert checker.check(0, blocks[2] ^ 1) == 0


@check
def prbs_checker_counts():
    blocks = stream_at(12345, 40)
    checker = Checker()
    checker.enable()
    checker.check(0, blocks[0])
    checker.check(0, blocks[1] ^ (1 << 40))
    assert not checker.locked
    checker.check(0, blocks[2])
    assert checker.locked and checker.errors == 0

    # Single bits once, bursts whole, three failing blocks keep the lock
    assert checker.check(0, blocks[3] ^ (1 << 256)) == 1
    assert checker.check(0, blocks[4] ^ (0xFFFF << 100)) == 16
    for index in (5, 6, 7):
        assert checker.check(0, blocks[index] ^ (((1 << 40) - 1) << 2)) == 40
    assert checker.check(0, blocks[8]) == 0
    assert checker.locked and checker.lock_loss == 0
    assert checker.errors == 1 + 16 + 120

    # Disabling keeps the counts and counts no loss
    checker.disable()
    assert not checker.locked and checker.errors == 137 and checker.lock_loss == 0
    assert checker.check(0, blocks[9] ^ 0xFF0) is None
    checker.enable()
    assert not checker.locked
    checker.check(0, blocks[10])
    checker.check(0, blocks[11])
    assert checker.locked and checker.errors == 137


@check
def prbs_checker_loss():
    for late in (0, 1, 2):
        blocks = stream_at(77777, 40)
        checker = Checker(late)
        checker.enable()
        checker.check(0, blocks[0])
        checker.check(0, blocks[1])
        counted = 0
        for index in range(2, 7):
            noise = ((1 << 32) - 1) << (1 + 8 * index)
            result = checker.check(0, blocks[index] ^ noise)
            if index < 6:
                assert result == 32
                counted += 32
            else:
                assert result is None
        assert not checker.locked and checker.lock_loss == 1 and checker.errors == counted
        index = 7
        while not checker.locked:
            checker.check(0, blocks[index])
            index += 1
        assert index - 1 == 5 + 2 + late
        assert index - 1 - 5 <= 4


@check
def prbs_checker_zero_tails():
    # A zero payload stream never locks
    checker = Checker()
    checker.enable()
    for _ in range(10):
        checker.check(0, block_of(0))
    assert not checker.locked and checker.errors == 0

    # A block with a zero tail is not loaded from, so the old reference is lost
    blocks = stream_at(4242, 6)
    checker = Checker()
    checker.enable()
    checker.check(0, blocks[0])
    checker.check(0, block_of(1 << 7))
    checker.check(0, blocks[1])
    assert not checker.locked
    checker.check(0, blocks[2] ^ (1 << 9))
    assert not checker.locked
    checker.check(0, blocks[3])
    assert checker.locked and checker.errors == 0


@check
def prbs_checker_saturates():
    blocks = stream_at(31, 6)
    checker = Checker()
    checker.enable()
    checker.check(0, blocks[0])
    checker.check(0, blocks[1])
    checker.errors = COUNTER_MAX - 100
    checker.check(0, blocks[2] ^ (((1 << 256) - 1) << 1))
    assert checker.errors == COUNTER_MAX
    checker.check(0, blocks[3])
    assert checker.errors == COUNTER_MAX
    checker.reset()
    assert checker.errors == 0 and checker.lock_loss == 0 and not checker.enabled
    assert PAYLOAD_BITS == 256


def main():
    failed = 0
    for function in CHECKS:
        try:
            function()
        except AssertionError as error:
            failed += 1
            frame = traceback.extract_tb(error.__traceback__)[-1]
            print(f"FAIL {function.__name__}, line {frame.lineno}: {frame.line} {error}")
        else:
            print(f"ok   {function.__name__}")
    print(f"selftest: {len(CHECKS) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
