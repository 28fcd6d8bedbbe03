#!/usr/bin/env python3
"""Reference model of the Caorle-VOR vertex output repacker, one transaction at a time."""

import sys

SLICES = 4
NUM_SETS = 2
MERGE_RECORDS = 4
GROUPS = NUM_SETS * 8
LANES = 32
COMPONENTS = 32
MASK32 = 0xFFFFFFFF

ERR_WRITE_UNHELD = 0
ERR_WRITE_MISALIGNED = 1
ERR_READ_FREE = 2
ERR_RELEASE_UNHELD = 3

ID_VALUE = 0x564F5201
CONFIG_VALUE = SLICES | (NUM_SETS << 4) | (MERGE_RECORDS << 8)

ADDR_ID = 0x000
ADDR_CONFIG = 0x004
ADDR_ERR_STATUS = 0x008
ADDR_ERR_COUNT = (0x010, 0x014, 0x018, 0x01C)
ADDR_TRI_COUNT = 0x020
ADDR_REC_COUNT = 0x024


# references and descriptors

def make_ref(slice_index, slot):
    return (slice_index << 9) | slot


def ref_slice(ref):
    return (ref >> 9) & 0x3


def ref_slot(ref):
    return ref & 0x1FF


def ref_group(ref):
    """Slice and group of a reference, as one number."""
    return ref >> 5


def make_desc(ref0, ref1, ref2, rel=0):
    return (rel << 33) | (ref2 << 22) | (ref1 << 11) | ref0


def split_desc(desc):
    refs = [(desc >> (11 * p)) & 0x7FF for p in range(3)]
    return refs, (desc >> 33) & 1


class Beat:
    """One setup beat. data is a list of 32 dwords, None where undefined."""

    def __init__(self, rec, pos, last, ref=None, data=None, src_choices=None):
        self.rec = rec
        self.pos = pos
        self.last = last
        self.ref = ref
        self.data = data
        # per position: 3 for a record of this triangle, else the previous
        # triangle's positions that hold the same reference
        self.src_choices = src_choices

    def src(self):
        """su_src with the lowest previous position where there is a choice."""
        value = 0
        for p, choice in enumerate(self.src_choices):
            value |= min(choice) << (2 * p)
        return value

    def src_ok(self, src):
        return all(((src >> (2 * p)) & 3) in choice for p, choice in enumerate(self.src_choices))

    def __repr__(self):
        text = f"Beat(rec={self.rec}, pos={self.pos:03b}, last={self.last}"
        if self.last:
            text += f", src={self.src():06b}"
        return text + ")"


class Repacker:

    def __init__(self):
        self.core_reset()

    def core_reset(self):
        self.hold = [[False] * GROUPS for _ in range(SLICES)]
        self.slots = [[[None] * COMPONENTS for _ in range(512)] for _ in range(SLICES)]
        self.previous = None
        self.err_status = 0
        self.err_count = [0] * 4
        self.tri_count = 0
        self.rec_count = 0

    def error(self, slice_index, kind):
        self.err_status |= 1 << (4 * slice_index + kind)
        self.err_count[kind] = min(self.err_count[kind] + 1, MASK32)

    def held(self, ref):
        return self.hold[ref_slice(ref)][(ref >> 5) & 0xF]

    # group hand-out

    def hand_out(self, slice_index, slot):
        """The SM takes the group offered at slot. A held group must never be offered."""
        group = slot >> 5
        if slot & 0x1F or self.hold[slice_index][group]:
            raise ValueError(f"slice {slice_index} offered slot {slot:#x}, which is not a free group")
        self.hold[slice_index][group] = True
        for lane in range(LANES):
            self.slots[slice_index][slot + lane] = [None] * COMPONENTS

    # writes

    def write(self, slice_index, slot, comp, mask, lanes):
        """A write of component comp; lanes is a list of 32 dwords. Returns the error kind or None."""
        if slot & 0x1F:
            self.error(slice_index, ERR_WRITE_MISALIGNED)
            return ERR_WRITE_MISALIGNED
        if not self.hold[slice_index][slot >> 5]:
            self.error(slice_index, ERR_WRITE_UNHELD)
            return ERR_WRITE_UNHELD

        # A pair with either lane active writes both halves of its word.
        for pair in range(LANES // 2):
            if (mask >> (2 * pair)) & 3:
                for lane in (2 * pair, 2 * pair + 1):
                    self.slots[slice_index][slot + lane][comp] = lanes[lane] & MASK32
        return None

    def record(self, ref):
        return list(self.slots[ref_slice(ref)][ref_slot(ref)])

    # descriptors

    def descriptor(self, desc):
        """A descriptor accepted from the distributor. Returns its setup beats in order."""
        refs, rel = split_desc(desc)
        self.tri_count = (self.tri_count + 1) & MASK32

        # reuse filter
        released = None
        if self.previous is not None and self.previous[1]:
            released = ref_group(self.previous[0][0])
        choices = []
        reads = []
        for p, ref in enumerate(refs):
            kept = (self.previous is not None and ref in self.previous[0]
                    and ref_group(ref) != released)
            if kept:
                choices.append({q for q, old in enumerate(self.previous[0]) if old == ref})
                continue
            choices.append({3})
            named = [r for r, _ in reads]
            if ref in named:
                reads[named.index(ref)][1] |= 1 << p
            else:
                reads.append([ref, 1 << p])

        # record reads, then the release
        beats = []
        for ref, pos in reads:
            if self.held(ref):
                data = self.record(ref)
            else:
                self.error(ref_slice(ref), ERR_READ_FREE)
                data = [None] * COMPONENTS
            beats.append(Beat(1, pos, False, ref, data))
        if rel:
            group = (refs[0] >> 5) & 0xF
            if self.hold[ref_slice(refs[0])][group]:
                self.hold[ref_slice(refs[0])][group] = False
            else:
                self.error(ref_slice(refs[0]), ERR_RELEASE_UNHELD)

        if not beats:
            beats.append(Beat(0, 0, False))
        beats[-1].last = True
        beats[-1].src_choices = choices
        self.previous = (refs, rel)
        return beats

    def beat_taken(self, beat):
        if beat.rec:
            self.rec_count = (self.rec_count + 1) & MASK32

    # APB registers

    def apb_read(self, addr):
        """Returns (rdata, slverr)."""
        addr &= 0xFFC
        if addr == ADDR_ID:
            return ID_VALUE, False
        if addr == ADDR_CONFIG:
            return CONFIG_VALUE, False
        if addr == ADDR_ERR_STATUS:
            return self.err_status, False
        if addr in ADDR_ERR_COUNT:
            return self.err_count[ADDR_ERR_COUNT.index(addr)], False
        if addr == ADDR_TRI_COUNT:
            return self.tri_count, False
        if addr == ADDR_REC_COUNT:
            return self.rec_count, False
        return 0, True

    def apb_write(self, addr, wdata):
        """Returns slverr."""
        addr &= 0xFFC
        if addr == ADDR_ERR_STATUS:
            self.err_status &= ~wdata & 0xFFFF
        elif addr in ADDR_ERR_COUNT:
            self.err_count[ADDR_ERR_COUNT.index(addr)] = 0
        elif addr == ADDR_TRI_COUNT:
            self.tri_count = 0
        elif addr == ADDR_REC_COUNT:
            self.rec_count = 0
        else:
            return True
        return False


# self-test

def check(name, got, want):
    if got != want:
        print(f"FAIL {name}: got {got}, want {want}")
        return 1
    return 0


def lanes_of(seed):
    return [(seed * 0x01000193 + lane * 0x9E3779B1) & MASK32 for lane in range(LANES)]


def fill_group(model, slice_index, slot, seed):
    for comp in range(COMPONENTS):
        model.write(slice_index, slot, comp, MASK32, lanes_of(seed + comp))


def beat_shape(beat):
    return (beat.rec, beat.pos, beat.last, beat.src() if beat.last else None)


def self_test():
    failures = 0

    # strip example: (a, b, c) then (c, b, d)
    model = Repacker()
    for s in range(3):
        model.hand_out(s, 0x000)
        fill_group(model, s, 0x000, 100 * s)
    a, b, c, d = make_ref(0, 0), make_ref(1, 0), make_ref(2, 0), make_ref(0, 1)
    first = model.descriptor(make_desc(a, b, c))
    failures += check("first triangle", [beat_shape(x) for x in first],
                      [(1, 1, False, None), (1, 2, False, None), (1, 4, True, 0b111111)])
    failures += check("first triangle data", first[1].data, [lanes_of(100 + comp)[0] for comp in range(32)])
    second = model.descriptor(make_desc(c, b, d))
    failures += check("second triangle", [beat_shape(x) for x in second],
                      [(1, 4, True, (3 << 4) | (1 << 2) | 2)])
    failures += check("second triangle record", second[0].ref, d)

    # everything kept: one beat without a record
    third = model.descriptor(make_desc(b, d, c))
    failures += check("all kept", [beat_shape(x) for x in third], [(0, 0, True, (0 << 4) | (2 << 2) | 1)])

    # a reference named twice is read once, at its first position
    fourth = model.descriptor(make_desc(make_ref(0, 5), make_ref(0, 5), make_ref(1, 7)))
    failures += check("repeated reference", [beat_shape(x) for x in fourth],
                      [(1, 3, False, None), (1, 4, True, 0b111111)])

    # a released group is read again
    model.descriptor(make_desc(make_ref(0, 5), make_ref(1, 7), make_ref(2, 3), rel=1))
    after = model.descriptor(make_desc(make_ref(0, 6), make_ref(1, 7), make_ref(2, 3)))
    failures += check("after release", [beat_shape(x) for x in after],
                      [(1, 1, True, (2 << 4) | (1 << 2) | 3)])
    failures += check("read of released group", model.err_count[ERR_READ_FREE], 1)

    # pair rule: full mask, then mask 0x00000001 over component 3
    model = Repacker()
    model.hand_out(0, 0x100)
    full = lanes_of(1)
    override = lanes_of(2)
    model.write(0, 0x100, 3, MASK32, full)
    model.write(0, 0x100, 3, 0x00000001, override)
    got = [model.slots[0][0x100 + lane][3] for lane in range(LANES)]
    failures += check("pair rule", got, override[:2] + full[2:])
    model.write(0, 0x100, 4, 0x00000004, override)
    failures += check("partner lane", [model.slots[0][0x100 + lane][4] for lane in range(4)],
                      [None, None, override[2], override[3]])

    # errors and their registers
    model = Repacker()
    model.hand_out(2, 0x020)
    failures += check("unheld write", model.write(1, 0x040, 0, MASK32, full), ERR_WRITE_UNHELD)
    failures += check("misaligned write", model.write(2, 0x021, 0, MASK32, full), ERR_WRITE_MISALIGNED)
    failures += check("misaligned write dropped", model.slots[2][0x021][0], None)
    model.descriptor(make_desc(make_ref(3, 0x1E0), make_ref(2, 0x020), make_ref(2, 0x021)))
    model.descriptor(make_desc(make_ref(3, 0x1E0), make_ref(2, 0x020), make_ref(2, 0x021), rel=1))
    failures += check("error status", model.apb_read(ADDR_ERR_STATUS), ((1 << 4) | (1 << 9) | (1 << 14) | (1 << 15), False))
    failures += check("error counts", [model.apb_read(x)[0] for x in ADDR_ERR_COUNT], [1, 1, 1, 1])
    failures += check("W1C", model.apb_write(ADDR_ERR_STATUS, 1 << 9), False)
    failures += check("W1C result", model.apb_read(ADDR_ERR_STATUS)[0], (1 << 4) | (1 << 14) | (1 << 15))
    model.apb_write(ADDR_ERR_COUNT[2], 0x1234)
    failures += check("count clear", model.apb_read(ADDR_ERR_COUNT[2])[0], 0)
    failures += check("tri count", model.apb_read(ADDR_TRI_COUNT)[0], 2)
    failures += check("ID", model.apb_read(0x003), (ID_VALUE, False))
    failures += check("CONFIG", model.apb_read(ADDR_CONFIG), (0x424, False))
    failures += check("read-only write", model.apb_write(ADDR_ID, 0), True)
    failures += check("unmapped read", model.apb_read(0x00C), (0, True))
    failures += check("unmapped write", model.apb_write(0x028, 1), True)

    # the first triangle after a core reset keeps nothing
    model.core_reset()
    failures += check("reset counts", model.apb_read(ADDR_TRI_COUNT)[0], 0)
    beats = model.descriptor(make_desc(make_ref(3, 0x1E0), make_ref(2, 0x020), make_ref(2, 0x021)))
    failures += check("first after reset", len(beats), 3)

    return failures


if __name__ == "__main__":
    failed = self_test()
    print("model self-test " + ("passed" if failed == 0 else f"failed {failed} checks"))
    sys.exit(1 if failed else 0)
