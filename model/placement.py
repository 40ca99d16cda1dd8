from .arithmetic import base_set, group_hash

SETS = 128
WAYS = 4
GROUPS = 256


class PlacementError(Exception):
    pass


def place(prefixes):
    """Greedy hash-and-displace placement, largest group first.

    Groups go by size, largest first and by group number on a tie. Each group
    takes the lowest displacement for which every key finds a free way in its
    set, and each key takes the lowest free way, in the order given.
    Returns (displacements, slots) with slots[prefix] = way * 128 + set.
    """
    if len(set(prefixes)) != len(prefixes):
        raise PlacementError("prefixes are not distinct")

    groups = [[] for _ in range(GROUPS)]
    for prefix in prefixes:
        groups[group_hash(prefix)].append(prefix)
    order = sorted(range(GROUPS), key=lambda g: (-len(groups[g]), g))

    used = [0] * SETS
    displacements = [0] * GROUPS
    slots = {}
    for group in order:
        members = groups[group]
        if not members:
            continue
        for disp in range(SETS):
            need = {}
            for prefix in members:
                target = base_set(prefix) ^ disp
                need[target] = need.get(target, 0) + 1
            if all(used[s] + count <= WAYS for s, count in need.items()):
                break
        else:
            raise PlacementError("group %d does not fit" % group)
        displacements[group] = disp
        for prefix in members:
            target = base_set(prefix) ^ disp
            slots[prefix] = used[target] * SETS + target
            used[target] += 1
    return displacements, slots


def key_set(prefix, displacements):
    return base_set(prefix) ^ displacements[group_hash(prefix)]
