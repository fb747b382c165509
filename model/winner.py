TRACKERS = 10
SAMPLE_HFS = 88875          # one sample, 711 ps / 16, in half femtoseconds
WORD = 16 * 256


def seed_centre(ui, index, trackers=TRACKERS):
    """First bit centre of a tracker after the re-seed, from the first sample of its first word."""
    fraction = (256 * index + trackers // 2) // trackers
    return (ui * fraction) // 256 - 128


def nearest_sample(centre):
    return (centre + 128) // 256


def start_periods(ui):
    """Run starts, in words, that give different grids: a start one period later moves every centre by whole UIs."""
    period = 1
    while (period * WORD) % ui:
        period += 1
    return period


def on_time(ui, centre, edge_hfs):
    """Whether a line edge falls on the on-time boundary of the grid edge after some centre of this grid: the
    boundary before the first sample at or after the grid edge."""
    sample = -(-edge_hfs // SAMPLE_HFS)
    assert sample * SAMPLE_HFS != edge_hfs, "a sample on an edge"
    grid_edge = centre + ui // 2 + ((sample - 1) * 256 - centre - ui // 2) // ui * ui + ui
    return (sample - 1) * 256 < grid_edge <= sample * 256


def sot_centre(ui, sync_hfs, start, trackers=TRACKERS, preamble=0, cut=0):
    """Centre of the winner's first bit after the sync, for trackers that start `start` words after the reference
    edge and keep their seeds (both loop gains below the position resolution: proportional shift 9 to 15, integral
    shift 12 to 15). The line's UI equals the setting. With no preamble the first data transition comes after the
    choice, so no tracker is locked then and the middle rule decides. A preamble of alternating bits before the
    sync, with a lock threshold of 0, locks exactly the trackers whose grid edges put its edges on time. A cut ends
    the sync's last bit early by that many sixteenths of a sample, so that the trackers sampling the bit after it
    miss the sync and leave the group. Returns None where the rules leave the winner open."""
    line_ui = ui * SAMPLE_HFS // 256
    assert line_ui * 256 == ui * SAMPLE_HFS, "the line UI must be a whole number of half femtoseconds"
    last_from = sync_hfs + 7 * line_ui
    last_to = last_from + line_ui

    # Each tracker's take of the sync's last bit, its word and its reported position
    reports = {}
    locked = set()
    for index in range(trackers):
        centre = start * WORD + seed_centre(ui, index, trackers)
        if preamble and on_time(ui, centre, sync_hfs):
            locked.add(index)
        while nearest_sample(centre) * SAMPLE_HFS < last_from:
            centre += ui
        sample = nearest_sample(centre)
        assert sample * SAMPLE_HFS < last_to
        assert sample * SAMPLE_HFS != last_from and (sample + 1) * SAMPLE_HFS != last_to, "a sample on an edge"
        assert 16 * sample * SAMPLE_HFS != 16 * last_to - cut * SAMPLE_HFS, "a sample on the cut edge"
        if 16 * sample * SAMPLE_HFS > 16 * last_to - cut * SAMPLE_HFS:
            continue
        word = (centre + 128) // WORD
        position = (centre - word * WORD + 640) // 16
        reports[index] = (word, position, centre)
    if not reports:
        return None

    # Group of the first report cycle and the next; a second-cycle position counts 16 samples later
    first_word = min(word for word, _, _ in reports.values())
    group = {index: position + 256 * (word - first_word)
             for index, (word, position, _) in reports.items() if word <= first_word + 1}

    # Order by position, the lower tracker first on equal positions
    ordered = sorted(group, key=lambda index: (group[index], index))
    count = len(ordered)
    middle = ordered[(count - 1) // 2]
    upper = ordered[count // 2]
    first = group[ordered[0]] // 16 * 16
    last = group[ordered[-1]] // 16 * 16
    take_upper = count % 2 == 0 and group[middle] + group[upper] <= first + last + 16

    # An unlocked middle tracker gives way to a locked one: the other middle tracker, then the later neighbour of
    # the middle pair, then the earlier neighbour
    above_rank = count // 2 + 1
    below_rank = (count - 1) // 2 - 1
    above = ordered[above_rank] if above_rank < count else None
    below = ordered[below_rank] if below_rank >= 0 else None
    chain = [upper, middle] if take_upper else [middle, upper]
    chain += [above, below]
    winner = chain[0]
    for place, index in enumerate(chain):
        if index is not None and index in locked:
            if place == 3 and take_upper and locked:
                return None
            winner = index
            break
    if winner not in reports:
        return -1
    return reports[winner][2] + ui


def sot_candidates(ui, sync_hfs, trackers=TRACKERS, **options):
    """The winner's first data bit centre for every run start that gives its own grid."""
    return [sot_centre(ui, sync_hfs, start, trackers, **options) for start in range(start_periods(ui))]
