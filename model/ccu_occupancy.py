"""Cycle-level model of tile scheduling and admission: context entries, peak use and deadlock."""

import argparse
import random
import sys

SLOT_PERIOD = 8
DECISION_LATENCY = 24
IN_FLIGHT = DECISION_LATENCY // SLOT_PERIOD
INSTANCE_SLOTS = 4
RESERVE = 16
LAST_LEVEL = 5
# reserve of an oldest instance with no work left on the first two or three levels, above its runs
CUT_RESERVES = ((2, 12), (1, 15))
TILES = 8


def full_tree(children, levels):
    """Tree, with identical subtrees as one object, in which every node above the last level has the given number of children."""
    node = ()
    for _ in range(levels - 1):
        node = tuple([node] * children)
    return node


def tree_tests(node):
    """Number of node tests in a tree."""
    return 1 + sum(tree_tests(child) for child in node)


class Instance:
    def __init__(self, tree, age, name):
        self.runs = [[tree]]
        self.levels = [0]
        self.upper = 1
        self.near = 0
        self.reserved = 0
        self.in_flight = 0
        self.age = age
        self.name = name
        self.stamp = [age]
        self.peak = 1
        self.tests = 0
        self.testing = []
        self.cut = None

    def held(self):
        return len(self.runs) + self.reserved

    def finished(self):
        return not self.runs and not self.reserved and not self.in_flight

    def shallowest(self):
        """Shallowest level on which the instance holds a run or can still write one."""
        return min(self.levels + [level + 1 for level in self.testing], default=LAST_LEVEL + 1)

    def tighten(self):
        """Cut the reserve once no work is left on the first two or three levels (oldest only)."""
        shallowest = self.shallowest()
        for level, extra in CUT_RESERVES:
            if shallowest > level:
                bound = len(self.runs) + extra
                self.cut = bound if self.cut is None else min(self.cut, bound)
                break

    def need(self, reserve):
        """Entries that the instance may still add to what it holds."""
        if self.cut is not None:
            reserve = min(reserve, self.cut)
        if self.upper:
            return reserve - self.held()
        # Only sixth-level runs are left, or appear from the fifth-level tests
        # in flight, so the instance never holds more than its runs, those
        # tests' runs and one entry for each test in flight.
        return min(reserve - self.held(), IN_FLIGHT + self.near - self.reserved)

    def draining(self):
        return not self.runs and not self.upper and not self.near

    def count(self, level, weight):
        """Runs above the sixth level and tests above the fifth, and tests on the fifth."""
        if level < LAST_LEVEL - 1:
            self.upper += weight
        elif level == LAST_LEVEL - 1:
            self.near += weight


class Tile:
    """One tile: entries, instance slots, the pick and the decisions in flight."""

    def __init__(self, entries, phase=0, reserve=RESERVE):
        self.entries = entries
        self.phase = phase
        self.reserve = reserve
        self.instances = []
        self.pending = []
        self.stamp = 0
        self.tests = 0
        self.bypass_hits = 0
        self.done = []
        self.last_deal = -SLOT_PERIOD

    def held(self):
        return sum(instance.held() for instance in self.instances)

    def free(self):
        return self.entries - self.held()

    def oldest(self):
        return min(self.instances, key=lambda instance: instance.age) if self.instances else None

    def second(self):
        ordered = sorted(self.instances, key=lambda instance: instance.age)
        return ordered[1] if len(ordered) > 1 else None

    def pair_held(self):
        return sum(instance.held() for instance in sorted(self.instances, key=lambda instance: instance.age)[:2])

    def headroom(self):
        oldest = self.oldest()
        if oldest is None:
            return min(self.free(), 63)
        return max(0, min(self.free() - (self.reserve - oldest.held()), 63))

    def ready(self):
        if len(self.instances) >= INSTANCE_SLOTS:
            return False
        if not self.instances:
            return self.free() >= self.reserve
        return self.headroom() >= 1

    def admit(self, tree, age, name):
        self.stamp += 1
        instance = Instance(tree, age, name)
        instance.stamp = [self.stamp]
        self.instances.append(instance)
        self.check()
        return instance

    def check(self):
        oldest = self.oldest()
        if oldest is not None and self.entries < 2 * self.reserve:
            oldest.tighten()
        if oldest is not None and oldest.cut is not None and oldest.held() > oldest.cut:
            raise AssertionError("oldest instance holds %d entries above its cut reserve %d"
                                 % (oldest.held(), oldest.cut))
        if self.free() < 0:
            raise AssertionError("context file over-committed")
        if oldest is not None and self.free() < oldest.need(self.reserve):
            raise AssertionError("oldest instance's reserve broken: free %d held %d"
                                 % (self.free(), oldest.held()))
        if oldest is not None and self.free() + self.pair_held() < self.reserve:
            raise AssertionError("second instance not covered at hand-over: free %d"
                                 % self.free())
        for instance in self.instances:
            instance.peak = max(instance.peak, instance.held())

    def decide(self, cycle):
        written = False
        while self.pending and self.pending[0][0] == cycle:
            _, instance, node, level = self.pending.pop(0)
            instance.in_flight -= 1
            instance.reserved -= 1
            instance.count(level, -1)
            instance.testing.remove(level)
            if node:
                self.stamp += 1
                instance.runs.append(list(node))
                instance.levels.append(level + 1)
                instance.stamp.append(self.stamp)
                if level + 1 < LAST_LEVEL:
                    instance.upper += 1
                written = True
        for instance in list(self.instances):
            if instance.finished():
                self.instances.remove(instance)
                self.done.append((cycle, instance))
        return written

    def may_start(self, instance, oldest):
        if not instance.runs:
            return False
        if len(instance.runs[-1]) == 1:
            return True
        if instance is oldest:
            return self.free() >= 1
        # The second oldest takes from the oldest's reserve what the oldest
        # can no longer use. The others keep above the full reserve, which
        # leaves the second covered once the oldest ends.
        if instance is self.second():
            return self.free() - 1 >= oldest.need(self.reserve)
        return self.free() - 1 >= self.reserve - oldest.held()

    def start_test(self, cycle, fresh_run):
        oldest = self.oldest()
        if oldest is None:
            return False
        if self.may_start(oldest, oldest):
            chosen = oldest
        else:
            others = [instance for instance in self.instances
                      if instance is not oldest and self.may_start(instance, oldest)]
            if not others:
                return False
            # While the oldest drains, a root not yet tested goes first among
            # the instances behind the second oldest.
            second = self.second()
            chosen = max(others, key=lambda instance: (oldest.draining() and instance.tests == 0
                                                       and instance is not second, instance.stamp[-1]))
        run = chosen.runs[-1]
        level = chosen.levels[-1]
        node = run.pop(0)
        if fresh_run and chosen.stamp[-1] == self.stamp:
            self.bypass_hits += 1
        if not run:
            chosen.runs.pop()
            chosen.levels.pop()
            chosen.stamp.pop()
            if level < LAST_LEVEL:
                chosen.upper -= 1
        chosen.count(level, 1)
        chosen.testing.append(level)
        chosen.reserved += 1
        chosen.in_flight += 1
        chosen.tests += 1
        self.tests += 1
        self.pending.append((cycle + DECISION_LATENCY, chosen, node, level))
        self.check()
        return True

    def step(self, cycle):
        """Decisions, then the pick on this tile's phase; returns True when a test started."""
        written = self.decide(cycle)
        if cycle % SLOT_PERIOD == self.phase:
            return self.start_test(cycle, written)
        return False


def run_tile(entries, trees, limit=2_000_000, reserve=RESERVE):
    """Feed trees to one tile as fast as admission allows; returns (tile, cycles, idle slots)."""
    tile = Tile(entries, reserve=reserve)
    queue = list(enumerate(trees))
    cycle = 0
    idle_slots = 0
    while queue or tile.instances:
        if cycle > limit:
            raise AssertionError("deadlock: %d entries, %d instances waiting, %d in the tile"
                                 % (entries, len(queue), len(tile.instances)))
        if queue and cycle % SLOT_PERIOD != tile.phase and cycle - tile.last_deal >= SLOT_PERIOD \
                and tile.ready():
            age, tree = queue.pop(0)
            tile.admit(tree, age, age)
            tile.last_deal = cycle
        started = tile.step(cycle)
        if cycle % SLOT_PERIOD == tile.phase and not started:
            idle_slots += 1
        cycle += 1
    return tile, cycle, idle_slots


def run_unit(trees, entries=32, limit=5_000_000, window=None):
    """Eight tiles behind the feeder; returns (cycles, tests, tests per kcycle over window)."""
    tiles = [Tile(entries, phase=t) for t in range(TILES)]
    queue = list(enumerate(trees))
    cycle = 0
    started_in_window = 0
    while queue or any(tile.instances for tile in tiles):
        if cycle > limit:
            raise AssertionError("unit deadlock")
        if queue:
            ready = [tile for tile in tiles if tile.ready()
                     and cycle - tile.last_deal >= SLOT_PERIOD
                     and cycle % SLOT_PERIOD != tile.phase]
            if ready:
                best = max(ready, key=lambda tile: (tile.headroom(), -tile.phase))
                age, tree = queue.pop(0)
                best.admit(tree, age, age)
                best.last_deal = cycle
        for tile in tiles:
            if tile.step(cycle) and window and window[0] <= cycle < window[1]:
                started_in_window += 1
        cycle += 1
    rate = None
    if window:
        rate = 1000.0 * started_in_window / (window[1] - window[0])
    return cycle, sum(tile.tests for tile in tiles), rate


def random_tree(rng, level=0, levels=6):
    """Tree of up to six levels with random child counts, some nodes culled early."""
    if level == levels - 1 or rng.random() < 0.2:
        return ()
    count = rng.choice((1, 2, 3, 4, 4, 4))
    return tuple(random_tree(rng, level + 1, levels) for _ in range(count))


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.parse_args(argv)
    tree = full_tree(4, 6)
    tests = tree_tests(tree)

    # one walk alone
    tile, cycles, _ = run_tile(64, [tree], reserve=64)
    peak = tile.done[0][1].peak
    print("full 4-child six-level tree: %d tests, peak %d entries alone" % (tests, peak))
    status = 0
    if peak > RESERVE:
        print("G = %d is too small, one walk holds %d" % (RESERVE, peak))
        status = 1

    # four walks sharing a tile
    for entries in (24, 32, 40):
        tile, cycles, idle = run_tile(entries, [tree] * 4)
        peaks = [instance.peak for _, instance in tile.done]
        worst = max(peaks)
        print("%d entries, four instances: %d cycles, %d idle slots, peaks %s, "
              "bypass hits %d" % (entries, cycles, idle, peaks, tile.bypass_hits))
        if worst > RESERVE:
            status = 1
            print("G = %d broken at %d entries" % (RESERVE, entries))
        if tile.tests != 4 * tests:
            status = 1
            print("lost tests at %d entries" % entries)
    # The unit's rate on a stream of such trees
    for entries in (24, 32, 40):
        cycles, tests, rate = run_unit([tree] * 24, entries=entries, window=(2000, 20000))
        print("unit with %d entries per tile: %d tests in %d cycles, %.1f per kcycle "
              "in cycles 2000 to 20000%s" % (entries, tests, cycles, rate,
                                             "" if rate >= 1000 else ", below one per cycle"))

    # random shapes, one to eight instances
    rng = random.Random(5)
    worst = 0
    for _ in range(200):
        trees = [random_tree(rng) for _ in range(rng.randint(1, 8))]
        for entries in (24, 40):
            tile, _, _ = run_tile(entries, trees)
            worst = max([worst] + [instance.peak for _, instance in tile.done])
    print("random trees at 24 and 40 entries: worst peak %d" % worst)
    if worst > RESERVE:
        status = 1

    print("OCCUPANCY PASS" if status == 0 else "OCCUPANCY FAIL")
    return status


if __name__ == "__main__":
    sys.exit(main())
