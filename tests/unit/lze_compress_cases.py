#!/usr/bin/env python3
"""Pages and expected frames for the lze_compress unit testbench (written to a build folder)."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), '..', '..'))
from model import gen_cases, lze_model  # noqa: E402

PAGE = 4096
WORDS = [b'the', b'page', b'engine', b'slice', b'match', b'literal', b'offset', b'length', b'nibble',
         b'flag', b'word', b'buffer', b'staging', b'hash', b'lane', b'bank', b'token', b'stream']


def text_page(rng):
    out = bytearray()
    while len(out) < PAGE:
        out += rng.choice(WORDS) + rng.choice([b' ', b' ', b', ', b'. ', b'\n'])
    return bytes(out[:PAGE])


def periodic_page(rng):
    out = bytearray()
    while len(out) < PAGE:
        period = rng.randint(1, 7)
        unit = bytes(rng.randrange(256) for _ in range(period))
        out += unit * rng.randint(2, 40)
        out += bytes(rng.randrange(256) for _ in range(rng.randint(0, 20)))
    return bytes(out[:PAGE])


def long_match_page(rng):
    block = bytes(rng.randrange(256) for _ in range(rng.choice([5, 100, 700, 2000])))
    out = bytearray(block)
    while len(out) < PAGE:
        out += block[:rng.randint(1, len(block))]
        out.append(rng.randrange(256))
    return bytes(out[:PAGE])


def mixed_page(rng):
    out = bytearray()
    while len(out) < PAGE:
        kind = rng.randrange(4)
        if kind == 0:
            out += bytes(rng.randrange(256) for _ in range(rng.randint(8, 200)))
        elif kind == 1:
            out += text_page(rng)[:rng.randint(20, 400)]
        elif kind == 2 and len(out) > 40:
            start = rng.randrange(len(out) - 20)
            out += out[start:start + rng.randint(3, 60)]
        else:
            out += bytes([rng.randrange(256)]) * rng.randint(1, 50)
    return bytes(out[:PAGE])


def zero_led_page(rng):
    """32 zero bytes, then bytes 01 to ff."""
    return bytes(32) + bytes(rng.randrange(1, 256) for _ in range(PAGE - 32))


def release_page(rng, rest_length):
    """A pending nibble, more than 256 bytes of literals, then a long match of the given length."""
    head = bytes(rng.randrange(256) for _ in range(64))
    out = bytearray(head)
    out += head[:20]
    out.append(rng.randrange(256))
    out += bytes(rng.randrange(256) for _ in range(300))
    source = len(out) - rng.randint(100, 250)
    for index in range(rest_length):
        out.append(out[source + index])
    out.append(out[-1] ^ 0x55)
    while len(out) < PAGE:
        out.append(rng.randrange(256))
    return bytes(out[:PAGE])


def boundary_page(rng, literals):
    """A pending nibble, a literal run of the given length, then a long match of 12 bytes."""
    head = bytes(rng.randrange(256) for _ in range(64))
    out = bytearray(head)
    out += head[:20]
    out.append(rng.randrange(256))
    out += bytes(rng.randrange(256) for _ in range(literals))
    source = rng.randrange(100, 160)
    out += out[source:source + 12]
    out.append(out[-1] ^ 0x55)
    while len(out) < PAGE:
        out.append(rng.randrange(256))
    return bytes(out[:PAGE])


def late_resume_part(rng, out, length, lanes):
    """Append a match of 20 bytes that opens a nibble, about 300 literals and a match of the given length.

    The last match starts at lane 1 of its hash group, right after the extension window of a seven-byte match,
    and the forced literal at lane 0 has a six-byte candidate of its own, so the hash search leaves the match
    unmeasured. Its byte 10, which the release codes as a literal, has bit 7 clear. Returns its position.
    """
    out += bytes(rng.randrange(256) for _ in range(64))
    out += out[-64:-44]
    out += bytes(rng.randrange(256) for _ in range(rng.randint(290, 330)))
    while (len(out) + 14) % lanes != 1:
        out.append(rng.randrange(256))

    # Sources of the three matches, close behind so that no later insert replaces them in the dictionary
    window_source, lane_0_source, source = len(out) - 60, len(out) - 45, len(out) - 30
    out[source + 10] &= 0x7F
    lane_0_byte = rng.randrange(256)
    out[lane_0_source:lane_0_source + 6] = bytes([lane_0_byte]) + out[source:source + 5]

    out += out[window_source:window_source + 7]
    out.append(out[window_source + 7] ^ 0x55)
    out += bytes(rng.randrange(256) for _ in range(5))
    out.append(lane_0_byte)
    position = len(out)
    out += out[source:source + length]
    out.append(out[source + length] ^ 0x55)
    return position


def late_resume_fits(page, position, length, lanes, released):
    """True when the match at position is the next released one and the hash search leaves it unmeasured.

    The match must also follow other tokens in its parse cycle, so that their bundle can hold the output
    while the match is extended.
    """
    tokens, _ = lze_model.parse(page, lanes)
    match = [token for token in tokens if token[1] == position]
    if not match or match[0][0] != 'match' or match[0][3] != length or page[position + 10] >= 0x80:
        return False
    if released_lengths(page, lanes)[:len(released) + 1] != released + [length]:
        return False

    candidates = lze_model.search_candidates(page, lanes)
    ahead = [at for at in range(position - position % lanes, position)
             if lze_model.candidate_length(page, at, candidates[at]) == 6]
    if not ahead or ahead[0] - candidates[ahead[0]] == match[0][2]:
        return False

    # A parse cycle takes the tokens that start within its lanes, and the next one starts after them
    first = 0
    for token in tokens:
        if token[1] >= first + lanes:
            first = token[1]
        if token[1] == position:
            return position > first
    return False


def late_resume_page(rng, lanes):
    """Released matches of 11 and 12 bytes in turn, as many as the page holds."""
    out = bytearray()
    released = []

    # A part takes at most 444 bytes
    while len(out) + 444 <= PAGE:
        length = 11 + len(released) % 2
        for _ in range(400):
            trial = bytearray(out)
            position = late_resume_part(rng, trial, length, lanes)
            page = bytes(trial) + bytes(rng.randrange(256) for _ in range(PAGE - len(trial)))
            if late_resume_fits(page, position, length, lanes, released):
                out = trial
                released.append(length)
                break
        else:
            sys.exit(f'no late-resume part with a released match of {length} after {len(released)}')
    out += bytes(rng.randrange(256) for _ in range(PAGE - len(out)))
    return bytes(out)


def release_distance(page, lanes):
    """Output distance from the first pending nibble byte to the next long match, or None."""
    _, coded, _ = lze_model.compress_trace(page, lanes)
    long_matches = [token for token in coded if token['kind'] == 'match' and token['length'] >= 10]
    if len(long_matches) < 2 or long_matches[0]['form'] == 'short':
        return None

    # A match of exactly 10 codes the same bytes whether or not the nibble was released
    if long_matches[1].get('split_of', long_matches[1]['length']) < 11:
        return None
    return long_matches[1]['at'] - (long_matches[0]['at'] + 2)


def released_lengths(page, lanes):
    _, coded, _ = lze_model.compress_trace(page, lanes)
    return [token['split_of'] for token in coded if token.get('released')]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--lanes', type=int, default=4)
    parser.add_argument('--out', required=True)
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--workload', type=int, default=8)
    parser.add_argument('--vectors', help='take the good compression pages of the case vectors in this folder')
    parser.add_argument('--shared-bank', action='store_true',
                        help='back-to-back matches of 11 and 12 bytes from shared-bank sources as the timed group')
    parser.add_argument('--lengths', default='11,12,11,12',
                        help='match lengths of the four shared-bank pages, comma-separated')
    args = parser.parse_args()
    rng = random.Random(args.seed)

    if args.vectors:
        pages, workload_first = vector_pages(args.vectors)
        write_cases(args, pages, workload_first)
        return

    if args.shared_bank:
        pages, workload_first = shared_bank_pages(args)
        write_cases(args, pages, workload_first)
        return

    # The held run of the bench loads page 1 over page 0, so these two stay first
    pages = [bytes(PAGE), zero_led_page(random.Random(args.seed + 1))]
    pages += [bytes(rng.randrange(256) for _ in range(PAGE)), text_page(rng), periodic_page(rng),
              long_match_page(rng), long_match_page(rng), bytes([0x41]) * PAGE]

    # Matches that reach the page end, the last one six bytes long
    for start in (4083, 4086, 4088, 4090):
        pages.append(gen_cases.page_end_page(start, start, args.lanes))

    # Released nibbles followed by matches of 10, 11, 12, 13, 25 and 300 bytes
    for length in (10, 11, 12, 13, 25, 300):
        for _ in range(200):
            page = release_page(rng, length)
            if length in released_lengths(page, args.lanes):
                pages.append(page)
                break
        else:
            sys.exit(f'no page with a released nibble before a match of {length}')

    # Long matches at output distances 255 and 256 from a pending nibble byte
    for distance in (255, 256):
        for _ in range(2000):
            page = boundary_page(rng, rng.randint(200, 260))
            if release_distance(page, args.lanes) == distance:
                pages.append(page)
                break
        else:
            sys.exit(f'no page with a long match {distance} bytes after a pending nibble')

    # A released nibble followed by a match of exactly 14 bytes, which the four-lane derivative codes without
    # stopping the parse (10 and a rest match of 4). Drawn from its own generator, so the pages above stay.
    release_rng = random.Random(args.seed + 14)
    for _ in range(200):
        page = release_page(release_rng, 14)
        if 14 in released_lengths(page, args.lanes):
            pages.append(page)
            break
    else:
        sys.exit('no page with a released nibble before a match of 14')

    # Released matches of 11 and 12 bytes that match select extends itself, for the bench's sparse run
    late_rng = random.Random(args.seed + 1011)
    for _ in range(2):
        pages.append(late_resume_page(late_rng, args.lanes))

    workload_first = len(pages)
    for _ in range(args.workload):
        pages.append(mixed_page(rng) if rng.randrange(2) else text_page(rng))
    write_cases(args, pages, workload_first)


def shared_bank_pages(args):
    """Class shared_bank_11_12, checked once and then timed back to back.

    The bench's held run and abort runs need the zero page and the zero-led page first and two more pages
    after them, so the class pages are checked there as well.
    """
    class_rng = random.Random(args.seed + 1112)
    pages = [gen_cases.shared_bank_page(class_rng.randrange(1 << 30), args.lanes, length)
             for length in (int(text) for text in args.lengths.split(','))]
    leading = [bytes(PAGE), zero_led_page(random.Random(args.seed + 1))] + pages
    return leading + pages, len(leading)


def vector_pages(folder):
    """Good compression pages of the case vectors, the back-to-back workload group last."""
    def values(name):
        with open(os.path.join(folder, name)) as handle:
            return [int(line, 16) for line in handle if line.strip() and not line.startswith('//')]

    data = values('bytes.hex')
    index = values('index.hex')
    others, workload = [], []
    for at in range(0, len(index), 8):
        words = index[at:at + 8]
        if words[0] == 0xFFFFFFFF:
            break
        kind, status = words[0] & 0xFF, (words[0] >> 8) & 0xFF
        if kind != 0 or status != 0:
            continue
        page = bytes(data[words[1]:words[1] + words[2]])
        (workload if words[5] & 0x10 else others).append(page)
    return others + workload, len(others)


def write_cases(args, pages, workload_first):
    os.makedirs(args.out, exist_ok=True)
    frames = [lze_model.compress(page, args.lanes) for page in pages]
    with open(os.path.join(args.out, 'pages.hex'), 'w') as handle:
        for page in pages:
            handle.write(''.join(f'{value:02x}\n' for value in page))
    with open(os.path.join(args.out, 'frames.hex'), 'w') as handle:
        for frame in frames:
            handle.write(''.join(f'{value:02x}\n' for value in frame))
    with open(os.path.join(args.out, 'lengths.hex'), 'w') as handle:
        handle.write(''.join(f'{len(frame):04x}\n' for frame in frames))
    with open(os.path.join(args.out, 'count.hex'), 'w') as handle:
        handle.write(f'{len(pages):04x}\n{workload_first:04x}\n')
    print(f'{len(pages)} pages, {sum(len(f) for f in frames)} frame bytes, workload from page {workload_first}')


if __name__ == '__main__':
    main()
