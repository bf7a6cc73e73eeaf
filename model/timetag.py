from .constants import GAP_FS, MARKER_FS, SLOT_MODULUS, TAG_BIT_FS, TAG_BITS


def marker_levels(rise_fs, tag):
    """(time, level) pairs of one marker and its tag, MSB first."""
    levels = [(rise_fs, 1), (rise_fs + MARKER_FS, 0)]
    start = rise_fs + MARKER_FS + GAP_FS
    for bit in range(TAG_BITS):
        value = (tag >> (TAG_BITS - 1 - bit)) & 1
        levels.append((start + bit * TAG_BIT_FS, value))
    levels.append((start + TAG_BITS * TAG_BIT_FS, 0))
    return levels


def transitions(markers):
    """markers: (rise time, tag) pairs in time order. Returns every level change."""
    changes = [(0, 0)]
    level = 0
    for rise_fs, tag in markers:
        for time_fs, value in marker_levels(rise_fs, tag % SLOT_MODULUS):
            if time_fs < changes[-1][0]:
                raise SystemExit(f"time-tag markers overlap at {time_fs} fs")
            if value != level:
                changes.append((time_fs, value))
                level = value
    return changes


def scripted_markers(timeline, slots, events):
    """One marker a slot, changed by the scenario's time-tag events."""
    by_slot = {}
    for event in events:
        by_slot.setdefault(int(event["slot"]), []).append(event)
    markers = []
    for count in range(slots):
        boundary = timeline.boundary(count)
        rise = timeline.time_fs(boundary)
        tag = timeline.slot_number(boundary)
        skip = False
        for event in by_slot.get(count, []):
            kind = event["what"]
            if kind == "missing":
                skip = True
            elif kind == "moved":
                rise += int(round(float(event["by_ns"]) * 1e6))
            elif kind == "bad_tag":
                tag = int(event.get("tag", tag ^ (1 << int(event.get("bit", 0)))))
            else:
                raise SystemExit(f"unknown time-tag event {kind}")
        if not skip:
            markers.append((rise, tag))
    return markers
