#!/usr/bin/env python3

import argparse
import sys

BANKS = 4
BANK_WORDS = 256
WORD_SLOTS = 8
BANK_SLOTS = BANK_WORDS * WORD_SLOTS
FLOPS = 56

STATES = 12
LEN_STATES = 4
END_POS_MODEL = 14
ALIGN_BITS = 4

LOW = 2     # smallest length of the low tree
MID = 10
HIGH = 18


def state_after_literal(state):
    if state < 4:
        return 0
    if state < 10:
        return state - 3
    return state - 6


def state_after_match(state):
    return 7 if state < 7 else 10


def state_after_rep(state):
    return 8 if state < 7 else 11


def state_after_short_rep(state):
    return 9 if state < 7 else 11


def direct_bits(slot):
    return (slot >> 1) - 1


# PACKING

class Packing:
    """Places of the probabilities in banks 0 to 3 and in flip-flops.

    A probability is named by a key tuple, for example ('is_match', state,
    pos_state), ('literal', ctx, node), ('matched', ctx, match_bit, node),
    ('len_low', coder, pos_state, node) with coder 0 for the match length and
    1 for the rep length, ('pos_slot', len_state, node), ('spec_pos', slot,
    node) or ('align', node). locate() returns ('ff', index) or (bank, slot).
    """
    name = 'plan'

    def locate(self, key):
        kind = key[0]

        if kind == 'literal':
            _, ctx, node = key
            return (0, ctx * 256 + node)
        if kind == 'matched':
            _, ctx, match_bit, node = key
            return (1 + match_bit, ctx * 256 + node)

        if kind == 'is_match':
            _, state, pos_state = key
            if pos_state == 0:
                return ('ff', 2 * state)
            if pos_state == 8:
                return ('ff', 2 * state + 1)
            return (3, state * 16 + pos_state)
        if kind == 'is_rep0_long':
            _, state, pos_state = key
            return (3, 256 + state * 16 + pos_state)

        if kind == 'is_rep_g1':
            return ('ff', 24 + key[1])
        if kind == 'is_rep':
            return (3, 1920 + key[1])
        if kind == 'is_rep_g0':
            return (3, 1936 + key[1])
        if kind == 'is_rep_g2':
            return (3, 1952 + key[1])

        if kind == 'len_choice':
            return ('ff', 36 + 3 * key[1])
        if kind == 'len_choice2':
            return ('ff', 37 + 3 * key[1])
        if kind in ('len_low', 'len_mid'):
            _, coder, pos_state, node = key
            base = 512 + 512 * coder + (128 if kind == 'len_mid' else 0)
            return (3, base + 8 * pos_state + node)
        if kind == 'len_high':
            _, coder, node = key
            if node == 1:
                return ('ff', 38 + 3 * coder)
            return (3, 768 + 512 * coder + node)

        if kind == 'pos_slot':
            _, len_state, node = key
            if node == 1:
                return ('ff', 42 + len_state)
            return (3, 1536 + 64 * len_state + node)
        if kind == 'spec_pos':
            _, slot, node = key
            if node == 1:
                return ('ff', 46 + slot - 4)
            k = direct_bits(slot)
            return (3, 1920 - (1 << (k + 2)) + (slot & 1) * (1 << k) + node)
        if kind == 'align':
            return (3, 1968 + key[1])

        raise KeyError(key)


class MatchEightInBank(Packing):
    """is_match[st][8] back in bank 3, so ps 7 and 8 straddle a word at pb 4."""
    name = 'is_match_8'

    def locate(self, key):
        if key[0] == 'is_match' and key[2] == 8:
            return (3, key[1] * 16 + 8)
        return super().locate(key)


class RepG1InBank(Packing):
    """is_rep_g1 in bank 3, a word away from is_rep0_long."""
    name = 'rep_g1'

    def locate(self, key):
        if key[0] == 'is_rep_g1':
            return (3, 1984 + key[1])
        return super().locate(key)


class SwapRepG1G2(Packing):
    """is_rep_g1 and is_rep_g2 swapped, so is_rep_g0 reads two words of bank 3."""
    name = 'swap_rep_g1_g2'

    def locate(self, key):
        if key[0] == 'is_rep_g1':
            return (3, 1952 + key[1])
        if key[0] == 'is_rep_g2':
            return ('ff', 24 + key[1])
        return super().locate(key)


class AlignOverlap(Packing):
    """Align tree placed over is_rep_g2, so two probabilities share slots."""
    name = 'align_overlap'

    def locate(self, key):
        if key[0] == 'align':
            return (3, 1952 + key[1])
        return super().locate(key)


class SlotOutOfBank(Packing):
    """Literal tables pushed one context up, past the end of banks 0 to 2."""
    name = 'literal_overflow'

    def locate(self, key):
        if key[0] == 'literal':
            return (0, (key[1] + 1) * 256 + key[2])
        return super().locate(key)


BROKEN = {cls.name: cls for cls in (MatchEightInBank, RepG1InBank, SwapRepG1G2, AlignOverlap, SlotOutOfBank)}


# PROBABILITY LIST

def all_keys(lc=3, lp=0, pb=4):
    """Every probability that LZMA uses with these properties."""
    contexts = 1 << (lc + lp)
    pos_states = 1 << pb
    keys = []

    for state in range(STATES):
        for pos_state in range(pos_states):
            keys.append(('is_match', state, pos_state))
            keys.append(('is_rep0_long', state, pos_state))
        for kind in ('is_rep', 'is_rep_g0', 'is_rep_g1', 'is_rep_g2'):
            keys.append((kind, state))

    for ctx in range(contexts):
        for node in range(1, 256):
            keys.append(('literal', ctx, node))
            keys.append(('matched', ctx, 0, node))
            keys.append(('matched', ctx, 1, node))

    for coder in (0, 1):
        keys.append(('len_choice', coder))
        keys.append(('len_choice2', coder))
        for pos_state in range(pos_states):
            for node in range(1, 8):
                keys.append(('len_low', coder, pos_state, node))
                keys.append(('len_mid', coder, pos_state, node))
        for node in range(1, 256):
            keys.append(('len_high', coder, node))

    for len_state in range(LEN_STATES):
        for node in range(1, 64):
            keys.append(('pos_slot', len_state, node))
    for slot in range(4, END_POS_MODEL):
        for node in range(1, 1 << direct_bits(slot)):
            keys.append(('spec_pos', slot, node))
    for node in range(1, 16):
        keys.append(('align', node))

    return keys


def check_slots(packing):
    """Every location in range and held by one probability only."""
    failures = []
    owner = {}
    flops = 0
    for key in all_keys():
        place = packing.locate(key)
        if place[0] == 'ff':
            flops += 1
            if not 0 <= place[1] < FLOPS:
                failures.append('%s: flip-flop %d outside 0..%d' % (name(key), place[1], FLOPS - 1))
        elif place[0] not in range(BANKS) or not 0 <= place[1] < BANK_SLOTS:
            failures.append('%s: bank %s slot %d outside the banks' % (name(key), place[0], place[1]))
        if place in owner:
            failures.append('%s and %s share %s' % (name(owner[place]), name(key), where(place)))
        else:
            owner[place] = key
    if flops != FLOPS:
        failures.append('%d probabilities in flip-flops, expected %d' % (flops, FLOPS))
    return failures


# DECISION GRAPH

def graph(lc, lp, pb):
    """Yield (node, cases) for every node of the decision graph.

    A node is a probability key or ('direct', slot, bit). Each case is a pair
    (child for bit 0, child for bit 1) in one context of the node (state,
    position, context, match byte). A child of None or a direct bit needs no
    read. Nodes whose children do not depend on the node itself share one
    tuple of cases, which is checked once.
    """
    contexts = range(1 << (lc + lp))
    pos_states = range(1 << pb)
    pos_mask = (1 << pb) - 1

    def next_match(state, pos_state):
        return ('is_match', state, pos_state & pos_mask)

    after_literal = tuple((next_match(state_after_literal(state), pos_state + 1),) * 2
                          for state in range(STATES) for pos_state in pos_states)
    after_distance = tuple((next_match(state, pos_state),) * 2
                           for state in (7, 10) for pos_state in pos_states)

    # match, rep and short rep decisions
    for state in range(STATES):
        rep = ('is_rep', state)
        if state < 7:
            roots = tuple(('literal', ctx, 1) for ctx in contexts)
        else:
            roots = tuple(('matched', ctx, bit, 1) for ctx in contexts for bit in (0, 1))
        for pos_state in pos_states:
            yield ('is_match', state, pos_state), tuple((root, rep) for root in roots)

        yield ('is_rep', state), ((('len_choice', 0), ('is_rep_g0', state)),)
        for pos_state in pos_states:
            yield ('is_rep_g0', state), ((('is_rep0_long', state, pos_state), ('is_rep_g1', state)),)
            short = next_match(state_after_short_rep(state), pos_state + 1)
            yield ('is_rep0_long', state, pos_state), ((short, ('len_choice', 1)),)
        yield ('is_rep_g1', state), ((('len_choice', 1), ('is_rep_g2', state)),)
        yield ('is_rep_g2', state), ((('len_choice', 1), ('len_choice', 1)),)

    # length decoders
    for coder in (0, 1):
        yield ('len_choice', coder), tuple((('len_low', coder, pos_state, 1), ('len_choice2', coder))
                                           for pos_state in pos_states)
        yield ('len_choice2', coder), tuple((('len_mid', coder, pos_state, 1), ('len_high', coder, 1))
                                            for pos_state in pos_states)
        for pos_state in pos_states:
            for tree, base in (('len_low', LOW), ('len_mid', MID)):
                for node in range(1, 8):
                    if node < 4:
                        yield (tree, coder, pos_state, node), (((tree, coder, pos_state, 2 * node),
                                                                (tree, coder, pos_state, 2 * node + 1)),)
                    else:
                        length = base + 2 * (node - 4)
                        yield (tree, coder, pos_state, node), length_leaf(coder, pos_state, length, next_match)
        for node in range(1, 128):
            yield ('len_high', coder, node), ((('len_high', coder, 2 * node), ('len_high', coder, 2 * node + 1)),)
        for node in range(128, 256):
            length = HIGH + 2 * (node - 128)
            yield ('len_high', coder, node), sum((length_leaf(coder, pos_state, length, next_match)
                                                  for pos_state in pos_states), ())

    # distance
    for len_state in range(LEN_STATES):
        for node in range(1, 32):
            yield ('pos_slot', len_state, node), ((('pos_slot', len_state, 2 * node),
                                                   ('pos_slot', len_state, 2 * node + 1)),)
        for node in range(32, 64):
            slot = 2 * (node - 32)
            if slot < 4:
                yield ('pos_slot', len_state, node), after_distance
            elif slot < END_POS_MODEL:
                yield ('pos_slot', len_state, node), ((('spec_pos', slot, 1), ('spec_pos', slot + 1, 1)),)
            else:
                yield ('pos_slot', len_state, node), ((('direct', slot, 0), ('direct', slot + 1, 0)),)

    for slot in range(4, END_POS_MODEL):
        bits = direct_bits(slot)
        for node in range(1, 1 << bits):
            if node < 1 << (bits - 1):
                yield ('spec_pos', slot, node), ((('spec_pos', slot, 2 * node), ('spec_pos', slot, 2 * node + 1)),)
            else:
                yield ('spec_pos', slot, node), after_distance

    for slot in range(END_POS_MODEL, 64):
        count = direct_bits(slot) - ALIGN_BITS
        for bit in range(count):
            after = ('direct', slot, bit + 1) if bit + 1 < count else ('align', 1)
            yield ('direct', slot, bit), ((after, after),)

    for node in range(1, 16):
        if node < 8:
            yield ('align', node), ((('align', 2 * node), ('align', 2 * node + 1)),)
        else:
            yield ('align', node), after_distance

    # literals
    for ctx in contexts:
        for node in range(1, 256):
            if node >= 128:
                yield ('literal', ctx, node), after_literal
                yield ('matched', ctx, 0, node), after_literal
                yield ('matched', ctx, 1, node), after_literal
                continue
            yield ('literal', ctx, node), ((('literal', ctx, 2 * node), ('literal', ctx, 2 * node + 1)),)
            for match_bit in (0, 1):
                cases = []
                for next_bit in (0, 1):
                    same = ('matched', ctx, next_bit, 2 * node + match_bit)
                    other = ('literal', ctx, 2 * node + 1 - match_bit)
                    cases.append((same, other) if match_bit == 0 else (other, same))
                yield ('matched', ctx, match_bit, node), tuple(cases)


def length_leaf(coder, pos_state, length, next_match):
    if coder == 0:
        return ((('pos_slot', min(length - 2, 3), 1), ('pos_slot', min(length - 1, 3), 1)),)
    return tuple((next_match(state, pos_state + length), next_match(state, pos_state + length + 1))
                 for state in (8, 11))


# PROOF

# The read launched as node j resolves fetches the children of node j + 1, so
# the rule holds when the two children of every node come from one read.

def name(key):
    return '%s[%s]' % (key[0], ']['.join(str(index) for index in key[1:]))


def where(place):
    if place is None:
        return 'no read'
    if place[0] == 'ff':
        return 'flip-flop %d' % place[1]
    return 'bank %d word %d slot %d' % (place[0], place[1] // WORD_SLOTS, place[1])


def place_of(packing, key):
    if key is None or key[0] == 'direct':
        return None
    return packing.locate(key)


def one_read(packing, children):
    """None when the children come from one read, else the reason."""
    words = {}
    for child in children:
        place = place_of(packing, child)
        if place is None or place[0] == 'ff':
            continue
        bank, word = place[0], place[1] // WORD_SLOTS
        if words.get(bank, word) != word:
            return 'two words of bank %d' % bank
        words[bank] = word
    return None


def check_graph(packing, lc, lp, pb):
    failures = []
    cases_checked = 0
    checked = {}
    for node, cases in graph(lc, lp, pb):
        cases_checked += len(cases)
        if id(cases) in checked:
            if checked[id(cases)][1]:
                failures.append('lc=%d lp=%d pb=%d: %s has the children of %s, which fail' % (
                    lc, lp, pb, name(node), name(checked[id(cases)][0])))
            continue
        found = check_cases(packing, lc, lp, pb, node, cases)
        if len(cases) > 1:
            checked[id(cases)] = (node, bool(found), cases)
        failures.extend(found)
    return cases_checked, failures


def check_cases(packing, lc, lp, pb, node, cases):
    failures = []
    for zero, one in cases:
        reason = one_read(packing, (zero, one))
        if reason:
            failures.append('lc=%d lp=%d pb=%d: %s has children %s (%s) and %s (%s), %s' % (
                lc, lp, pb, name(node), name(zero), where(place_of(packing, zero)),
                name(one), where(place_of(packing, one)), reason))
    return failures


def settings():
    for pb in range(5):
        for lc in range(4):
            for lp in range(4 - lc):
                yield lc, lp, pb


def prove(packing):
    """Return (nodes checked, list of failures)."""
    failures = check_slots(packing)
    total = 0
    for lc, lp, pb in settings():
        nodes, found = check_graph(packing, lc, lp, pb)
        total += nodes
        failures.extend(found)
    return total, failures


def main(argv=None):
    parser = argparse.ArgumentParser(
        description='Prove that the two children of every LZMA decision come from one read of the '
                    'probability store: flip-flops, one word of one bank, or one word in each of two banks. '
                    'Exits with 1 and the failing cases when the rule breaks.')
    parser.add_argument('--broken', choices=sorted(BROKEN), help='check a deliberately broken packing')
    parser.add_argument('--list-broken', action='store_true', help='list the broken packings')
    args = parser.parse_args(argv)

    if args.list_broken:
        for key in sorted(BROKEN):
            print('%-18s %s' % (key, BROKEN[key].__doc__))
        return 0

    packing = BROKEN[args.broken]() if args.broken else Packing()
    nodes, failures = prove(packing)
    if failures:
        for line in failures[:40]:
            print('FAIL ' + line)
        if len(failures) > 40:
            print('... %d failures in all' % len(failures))
        print('packing %s: one-read rule broken in %d cases' % (packing.name, len(failures)))
        return 1
    print('packing %s: %d probabilities placed, %d node cases over %d settings, one read each' % (
        packing.name, len(all_keys()), nodes, len(list(settings()))))
    return 0


if __name__ == '__main__':
    sys.exit(main())
