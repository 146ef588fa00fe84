"""Output limit of ECO 1 on the four-lane block: what one job sends on dout_ and completes with."""

from typing import NamedTuple, Optional, Tuple

COMPRESS = 0
DECOMPRESS = 1

BEAT_BYTES = 64
LIMIT_FIELD_MAX = 255
STATUS_OK = 0
STATUS_LIMIT = 6

# 4096 literals code to 4612 bytes, so no compressed page needs more beats than this
PAGE_BEATS_MAX = 73


class Outcome(NamedTuple):
    """Beats as (bytes, last) pairs, the completion's status and bytes, and whether the job was cut.

    Where the job's full output length is not known (a failed compression frame, whose bytes the
    interface leaves open), beats, bytes and cut are None and most_beats and most_bytes bound them.
    """
    beats: Optional[Tuple[Tuple[int, bool], ...]]
    status: int
    bytes: Optional[int]
    cut: Optional[bool]
    most_beats: Optional[int]
    most_bytes: Optional[int]


def whole_beats(length):
    """Beats of an uncut output. An output of no byte still ends with one empty last beat."""
    if length == 0:
        return ((0, True),)
    full, rest = divmod(length, BEAT_BYTES)
    beats = [(BEAT_BYTES, False)] * full
    if rest:
        beats.append((rest, False))
    last_bytes = beats[-1][0]
    beats[-1] = (last_bytes, True)
    return tuple(beats)


def limit_applies(op, limit, limit_enable):
    if not 0 <= limit <= LIMIT_FIELD_MAX:
        raise ValueError(f'limit field {limit} does not fit in bits 23:16')
    return op == COMPRESS and bool(limit_enable) and limit != 0


def limit_job(op, length, slice_status, limit, limit_enable):
    """Outcome of one job.

    op is COMPRESS or DECOMPRESS, length the full output of the job in bytes as the slice sends it
    (None where it is not defined), slice_status the status that the slice gives the job, limit the
    descriptor's bits 23:16 and limit_enable the CTRL bit as the job saw it at its dispatch.
    """
    limited = limit_applies(op, limit, limit_enable)

    if length is None:
        if slice_status == STATUS_OK:
            raise ValueError('a good job has an output of known length')
        most_beats = limit if limited else None
        most_bytes = BEAT_BYTES * limit if limited else None
        return Outcome(None, slice_status, None, None, most_beats, most_bytes)

    beats = whole_beats(length)
    if not limited or len(beats) <= limit:
        return Outcome(beats, slice_status, length, False, len(beats), length)

    # Cut: the first limit beats, all full, the last of them marked last. The slice's own error outranks
    # the limit in the status.
    cut_beats = ((BEAT_BYTES, False),) * (limit - 1) + ((BEAT_BYTES, True),)
    status = slice_status if slice_status != STATUS_OK else STATUS_LIMIT
    bytes_sent = BEAT_BYTES * limit
    return Outcome(cut_beats, status, bytes_sent, True, limit, bytes_sent)
