from .arithmetic import base_set, group_hash

SETS = 128
WAYS = 4
GROUPS = 256


class PlacementError(Exception):
    pass


def _largest_share(members):
    counts = {}
    for prefix in members:
        counts[base_set(prefix)] = counts.get(base_set(prefix), 0) + 1
    return max(counts.values()) if counts else 0


def place(prefixes):
    """Greedy hash-and-displace placement, largest group first.

    Groups go by size, then by the most keys that share one base set, then by
    group number. Each group takes the displacement that leaves the fullest of
    its target sets least full, the lowest one on a tie, and each key takes the
    lowest free way of its set in the order given.
    Returns (displacements, slots) with slots[prefix] = way * 128 + set.
    """
    if len(set(prefixes)) != len(prefixes):
        raise PlacementError("prefixes are not distinct")

    groups = [[] for _ in range(GROUPS)]
    for prefix in prefixes:
        groups[group_hash(prefix)].append(prefix)
    order = sorted(range(GROUPS),
                   key=lambda g: (-len(groups[g]), -_largest_share(groups[g]), g))

    used = [0] * SETS
    displacements = [0] * GROUPS
    slots = {}
    for group in order:
        members = groups[group]
        if not members:
            continue
        best = None
        for disp in range(SETS):
            need = {}
            for prefix in members:
                target = base_set(prefix) ^ disp
                need[target] = need.get(target, 0) + 1
            fullest = max(used[s] + count for s, count in need.items())
            if fullest <= WAYS and (best is None or fullest < best[0]):
                best = (fullest, disp)
        if best is None:
            raise PlacementError("group %d does not fit" % group)
        disp = best[1]
        displacements[group] = disp
        for prefix in members:
            target = base_set(prefix) ^ disp
            slots[prefix] = used[target] * SETS + target
            used[target] += 1
    return displacements, slots


def key_set(prefix, displacements):
    return base_set(prefix) ^ displacements[group_hash(prefix)]
