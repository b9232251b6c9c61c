"""Cycle-level model of tile scheduling and admission, and exhaustive searches of the context bound."""

import argparse
import collections
import functools
import itertools
import random
import sys
import time

SLOT_PERIOD = 8
DECISION_LATENCY = 24
IN_FLIGHT = DECISION_LATENCY // SLOT_PERIOD
INSTANCE_SLOTS = 4
RESERVE = 16
LAST_LEVEL = 5
# reserve of an oldest instance with no work left on the first two, three or four levels, above its runs
CUT_RESERVES = ((3, 9), (2, 12), (1, 15))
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
        """Cut the reserve once no work is left on the first two, three or four levels (oldest only)."""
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
        # leaves the second covered once the oldest ends. The scheduler plans
        # this from the counts before the slot's decision, so it can hold the
        # second back one slot longer than this model does.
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


# Exhaustive search of one walk
#
# Inside an instance the pick always takes the newest run, and a slot in
# which the instance does not issue (another instance's pick, the sharing
# rules, launcher back-pressure) changes nothing but the timing. So one walk
# alone, in which any slot may go without an issue, covers every instance in
# every mix. The runs below the newest one are not looked at until
# everything above them has gone, so the search summarizes each run by what
# can happen above it: the most entries held there, the outlines of the
# states passed through, and the tests in flight when it is used up. A test
# in flight is its level, or None for a slot without an issue of this walk.
# An outline is (runs above the last level, runs on it, the newest run's
# level and whether it is a last sibling, the tests in flight).

class WalkSearch:
    """Every walk of every tree up to `levels` levels and `children` children a node."""

    def __init__(self, levels=LAST_LEVEL + 1, children=4, stalls=True):
        self.last = levels - 1
        self.children = children
        self.stalls = stalls
        self.summaries = {}
        self.open_keys = set()
        root = (0, 1, None, None)
        self.peak, exits = self.summarize(*root)[:2]
        self.best_at = (root, "peak")
        self.walk_on(exits)
        self.collect_outlines()

    def summarize(self, level, count, first, second):
        # States are ("pick", left, first, second) before a pick and
        # ("decide", left, a, b, c) before a decision, `left` being the nodes
        # still in the run at the bottom of this part of the stack.
        key = (level, count, first, second)
        if key in self.summaries:
            return self.summaries[key]
        if key in self.open_keys:
            raise AssertionError("summaries depend on each other at %r" % (key,))
        self.open_keys.add(key)
        upper = level < self.last
        start = ("pick", count, first, second)
        previous = {start: None}
        exits = {}
        outlines = set()
        above_runs = set()
        best = [-1, None]
        queue = collections.deque([start])

        def note(value, state, step):
            if value > best[0]:
                best[0] = value
                best[1] = (state, step)

        while queue:
            state = queue.popleft()
            if state[0] == "pick":
                _, left, first_test, second_test = state
                for token in ("issue", "stall") if self.stalls else ("issue",):
                    tests = (first_test, second_test, level if token == "issue" else None)
                    flying = sum(test is not None for test in tests)
                    if token == "issue" and left == 1:
                        note(flying, state, (token,))
                        outlines.add((0, 0, None, tests))
                        exits.setdefault(tests, (state, (token,)))
                        continue
                    left_after = left - (token == "issue")
                    note(1 + flying, state, (token,))
                    outlines.add((int(upper), int(not upper), (level, left_after == 1), tests))
                    following = ("decide", left_after) + tests
                    if following not in previous:
                        previous[following] = (state, (token,))
                        queue.append(following)
                continue
            _, left, deciding, first_test, second_test = state
            options = []
            if deciding is None or deciding == self.last:
                options.append((("pick", left, first_test, second_test), ()))
            else:
                options.append((("pick", left, first_test, second_test), (0,)))
                for pushed in range(1, self.children + 1):
                    above = (deciding + 1, pushed, first_test, second_test)
                    peak, above_exits = self.summarize(*above)[:2]
                    note(1 + peak, state, (pushed, ("peak", above)))
                    above_runs.add((above, left == 1))
                    for tests in above_exits:
                        options.append((("decide", left) + tests, (pushed, ("exit", above, tests))))
            for following, step in options:
                if following not in previous:
                    previous[following] = (state, step)
                    queue.append(following)
        self.open_keys.discard(key)
        self.summaries[key] = (best[0], exits, (outlines, above_runs), previous, best[1])
        return self.summaries[key]

    def walk_on(self, exits):
        # The root's run goes at its first issue, and the rest of the walk is
        # pushed onto an empty stack by the tests in flight.
        self.previous = {tests: None for tests in exits}
        self.tops = set()
        self.empty = set(exits)
        queue = collections.deque(exits)
        while queue:
            tests = queue.popleft()
            deciding, first_test, second_test = tests
            options = []
            if deciding in (None, self.last):
                options.append(((first_test, second_test, None), ()))
            else:
                options.append(((first_test, second_test, None), (0,)))
                for pushed in range(1, self.children + 1):
                    above = (deciding + 1, pushed, first_test, second_test)
                    peak, above_exits = self.summarize(*above)[:2]
                    self.tops.add(above)
                    if peak > self.peak:
                        self.peak = peak
                        self.best_at = (tests, (pushed, ("peak", above)))
                    options += [(following, (pushed, ("exit", above, following))) for following in above_exits]
            for following, step in options:
                if following not in self.previous and following != (None, None, None):
                    self.empty.add(following)
                    self.previous[following] = (tests, step)
                    queue.append(following)

    def collect_outlines(self):
        # A summary's own outlines count only its bottom run, so each is
        # offset by what lies below it: runs above the last level, runs on
        # it, and the run that is newest while nothing is above the bottom one.
        self.outlines = {(1, 0, (0, True), (None, None, None))}
        self.outlines |= {(0, 0, None, tests) for tests in self.empty | {(None, None, None)}}
        below = collections.defaultdict(set)
        queue = collections.deque([((0, 1, None, None), (0, 0, None))])
        queue += [(above, (0, 0, None)) for above in self.tops]
        for key, offset in queue:
            below[key].add(offset)
        while queue:
            key, (upper, sixth, _) = queue.popleft()
            own_upper = key[0] < self.last
            for above, last in self.summaries[key][2][1]:
                offset = (upper + own_upper, sixth + (not own_upper), (key[0], last))
                if offset not in below[above]:
                    below[above].add(offset)
                    queue.append((above, offset))
        for key, offsets in below.items():
            for upper, sixth, top in offsets:
                self.outlines |= {(upper + own_upper, sixth + own_sixth, own_top or top, tests)
                                  for own_upper, own_sixth, own_top, tests in self.summaries[key][2][0]}

    def expand(self, steps):
        tokens = []
        for step in steps:
            for item in step:
                if isinstance(item, tuple):
                    tokens += self.tokens_to(item[1], "peak" if item[0] == "peak" else item[2])
                else:
                    tokens.append(item)
        return tokens

    def tokens_to(self, key, target):
        _, exits, _, previous, best_at = self.summaries[key]
        state, step = best_at if target == "peak" else exits[target]
        steps = [step]
        while previous[state] is not None:
            state, step = previous[state]
            steps.append(step)
        return self.expand(reversed(steps))

    def tokens(self):
        """Choices of a walk that reaches the peak: child counts and picks."""
        if self.best_at[0] == (0, 1, None, None):
            return self.tokens_to(*self.best_at)
        tests, step = self.best_at
        steps = [step]
        while self.previous[tests] is not None:
            tests, step = self.previous[tests]
            steps.append(step)
        return self.tokens_to((0, 1, None, None), tests) + self.expand(reversed(steps))


def walk_outline(stack, tests, last=LAST_LEVEL):
    sixth = sum(level == last for level, _ in stack)
    top = (stack[-1][0], stack[-1][1] == 1) if stack else None
    return (len(stack) - sixth, sixth, top, tuple(tests))


def replay_walk(tokens, levels=LAST_LEVEL + 1):
    """Walk that the tokens choose; returns (tree, peak, entries held after each slot)."""
    last = levels - 1
    children = {0: None}
    stack = [[0, [0]]]
    flight = [None, None, None]
    held = []
    tokens = list(tokens)
    while tokens:
        deciding = flight.pop(0)
        if deciding is not None:
            node, level = deciding
            pushed = tokens.pop(0) if level != last else 0
            children[node] = list(range(len(children), len(children) + pushed))
            for child in children[node]:
                children[child] = None
            if pushed:
                stack.append([level + 1, list(children[node])])
        test = None
        if stack and tokens.pop(0) == "issue":
            level, run = stack[-1]
            test = (run.pop(0), level)
            if not run:
                stack.pop()
        flight.append(test)
        held.append(len(stack) + sum(entry is not None for entry in flight))

    def shape(node):
        return tuple(shape(child) for child in children[node] or ())

    return shape(0), max(held, default=1), held


def walk_by_states(levels, children, stalls=True):
    """Peak and outlines of WalkSearch from every state of the whole stack, for small trees only."""
    last = levels - 1
    start = (((0, 1),), (None, None, None))
    seen = {start}
    queue = collections.deque([start])
    peak = 1
    outlines = {walk_outline(*start, last)}
    while queue:
        stack, flight = queue.popleft()
        deciding = flight[0]
        for pushed in (0,) if deciding in (None, last) else range(children + 1):
            runs = list(stack) + ([(deciding + 1, pushed)] if pushed else [])
            for issue in ((True, False) if stalls else (True,)) if runs else (False,):
                after = list(runs)
                test = None
                if issue:
                    test, left = after[-1]
                    if left == 1:
                        after.pop()
                    else:
                        after[-1] = (test, left - 1)
                tests = flight[1:] + (test,)
                peak = max(peak, len(after) + sum(entry is not None for entry in tests))
                outlines.add(walk_outline(after, tests, last))
                state = (tuple(after), tests)
                if state not in seen and (after or tests != (None, None, None)):
                    seen.add(state)
                    queue.append(state)
    return peak, outlines


def cut_extra(level, stack_runs=1, levels=LAST_LEVEL + 1, children=4):
    """Most entries a walk comes to hold above its runs at the start, from
    any stack of up to stack_runs runs deeper than level with any tests in
    flight at level or deeper. These starts include every state in which no
    work is left on the first level + 1 levels, and more."""
    last = levels - 1
    future = {}

    def successors(state):
        stack, flight = state
        deciding = flight[0]
        following = []
        for pushed in (0,) if deciding in (None, last) else range(children + 1):
            runs = list(stack) + ([(deciding + 1, pushed)] if pushed else [])
            for issue in (True, False) if runs else (False,):
                after = list(runs)
                test = None
                if issue:
                    test, left = after[-1]
                    if left == 1:
                        after.pop()
                    else:
                        after[-1] = (test, left - 1)
                successor = (tuple(after), flight[1:] + (test,))
                if successor != state:
                    following.append(successor)
        return following

    def most_held(start):
        pending = [(start, False)]
        while pending:
            state, expanded = pending.pop()
            if state in future:
                continue
            following = successors(state)
            if expanded:
                held = len(state[0]) + sum(test is not None for test in state[1])
                future[state] = max([held] + [future[successor] for successor in following])
            else:
                pending.append((state, True))
                pending += [(successor, False) for successor in following if successor not in future]
        return future[start]

    runs = [(depth, count) for depth in range(level + 1, levels) for count in range(1, children + 1)]
    tests = [None] + list(range(level, levels))
    worst = None
    for length in range(stack_runs + 1):
        for stack in itertools.product(runs, repeat=length):
            for flight in itertools.product(tests, repeat=IN_FLIGHT):
                extra = most_held((stack, flight)) - length
                if worst is None or extra > worst[0]:
                    worst = (extra, (stack, flight))
    return worst


def walk_counterexample(bound, walks=None):
    """(tree, peak, entries held after each slot) of a walk holding more than
    bound entries, preferring one with an issue in every slot; None if none does."""
    for search in (WalkSearch(stalls=False), walks or WalkSearch()):
        if search.peak > bound:
            return replay_walk(search.tokens())
    return None


def format_tree(node):
    """Tree as nested brackets, a leaf or culled node being []."""
    return "[" + " ".join(format_tree(child) for child in node) + "]"


# Exhaustive search of the sharing rules
#
# Each instance is cut down to a coarse outline: runs above the sixth level,
# sixth-level runs, whether its newest run is above the sixth level and a
# last sibling, and for each of its tests in flight whether it is above the
# fifth level, on the fifth or on the sixth. Everything else is left open,
# so every walk of every tree is one of the paths searched, and a path is cut
# where an instance's outline is one that no walk reaches (by WalkSearch).
# The rules are the scheduler's, evaluated where it evaluates them: the plan
# before the decision, and the counts of an issue one cycle late. A test in
# flight is (instance, kind).

ABOVE_FIFTH = 0
FIFTH = 1
SIXTH = 2


def test_kind(level):
    if level is None:
        return None
    return ABOVE_FIFTH if level < LAST_LEVEL - 1 else FIFTH if level == LAST_LEVEL - 1 else SIXTH


def coarse_outlines(outlines):
    """WalkSearch outlines as the sharing search sees them."""
    return {(upper, sixth, top and (top[0] < LAST_LEVEL, top[1]), tuple(map(test_kind, tests)))
            for upper, sixth, top, tests in outlines}


def share_counts(instances, flight):
    held = [upper + sixth for upper, sixth, _ in instances]
    runs = list(held)
    upper = [upper_runs for upper_runs, _, _ in instances]
    near = [0] * len(instances)
    for test in flight:
        if test is not None:
            owner, kind = test
            held[owner] += 1
            if kind == ABOVE_FIFTH:
                upper[owner] += 1
            elif kind == FIFTH:
                near[owner] += 1
    return held, runs, upper, near


def drain_margin(free, held, runs, near, upper, first, reserve):
    full = free + held[first] - reserve
    drain = free + held[first] - runs[first] - near[first] - IN_FLIGHT
    return drain if upper[first] == 0 and drain > full else full


def share_assertions(entries, reserve, held, runs, upper, near):
    """The scheduler's two assertions on its oldest and second oldest instances."""
    if not held:
        return None
    free = entries - sum(held)
    if drain_margin(free, held, runs, near, upper, 0, reserve) < 0:
        return "oldest instance's reserve broken"
    if len(held) > 1 and free + held[0] - reserve + held[1] < 0:
        return "second instance not covered"
    return None


@functools.lru_cache(maxsize=None)
def own_tests(flight, count):
    """Each instance's own tests in flight."""
    return [tuple(entry[1] if entry is not None and entry[0] == index else None for entry in flight)
            for index in range(count)]


def share_slot(state, entries, reserve, outlines):
    """Every way one slot can go: decision, then pick. Yields (action, state, failure)."""
    instances, flight = state
    count = len(instances)
    held, runs, upper, near = share_counts(instances, flight)
    free = entries - sum(held)
    deciding = flight[0]
    pending = deciding is not None

    # plan, from the state before the decision
    take = [False] * count
    if count:
        full = free + held[0] - reserve
        drain = drain_margin(free, held, runs, near, upper, 0, reserve)
        take = [(index == 0 and free != 0) or (index == 1 and drain > 0) or full > 0 for index in range(count)]
    held_stay = list(held)
    remaining = list(range(count))
    if pending:
        held_stay[deciding[0]] -= 1
        if held[deciding[0]] == 1:
            remaining.remove(deciding[0])
    free_stay = free + pending
    take_stay = [False] * count
    if remaining:
        first = remaining[0]
        full = free_stay + held_stay[first] - reserve
        drain = drain_margin(free_stay, held_stay, runs, near, upper, first, reserve)
        for index in range(count):
            take_stay[index] = (index == first and free_stay != 0) or full > 0 \
                or (len(remaining) > 1 and index == remaining[1] and drain > 0)

    # decision: release, or a child run of one or of several nodes
    decisions = [(False, None)]
    if pending and deciding[1] != SIXTH:
        decisions += [(True, True), (True, False)]
    for push, single in decisions:
        bodies = [[upper_runs, sixth_runs] for upper_runs, sixth_runs, _ in instances]
        tops = [top for _, _, top in instances]
        held_now = list(held)
        runs_now = list(runs)
        upper_now = list(upper)
        near_now = list(near)
        if pending:
            owner, kind = deciding
            upper_now[owner] -= kind == ABOVE_FIFTH
            near_now[owner] -= kind == FIFTH
            if push:
                bodies[owner][kind == FIFTH] += 1
                tops[owner] = (kind == ABOVE_FIFTH, single)
                runs_now[owner] += 1
                upper_now[owner] += kind == ABOVE_FIFTH
            else:
                held_now[owner] -= 1
        ended = pending and not push and held[deciding[0]] == 1
        free_now = free + (pending and not push)
        oldest = (remaining[0] if remaining else None) if pending and not push else (0 if count else None)
        rules = take if push else take_stay
        keep = [index for index in range(count) if not (ended and index == deciding[0])]

        # The oldest instance's offer wins, otherwise the other one's.
        for room in (True, False):
            issuable = [room and tops[index] is not None and (tops[index][1] or rules[index])
                        for index in range(count)]
            if oldest is not None and issuable[oldest]:
                pick = oldest
            else:
                others = [index for index in range(count) if index != oldest and issuable[index]]
                pick = others[0] if others else None

            # issue
            failure = None
            tests = [None]
            held_late = held_now
            runs_late = runs_now
            after_bodies = bodies
            choices = [[top] for top in tops]
            if pick is not None:
                above_sixth, last = tops[pick]
                tests = [(pick, ABOVE_FIFTH), (pick, FIFTH)] if above_sixth else [(pick, SIXTH)]
                if not last and free_now == 0:
                    failure = "reserve with no free entry"
                held_late = list(held_now)
                runs_late = list(runs_now)
                held_late[pick] += not last
                runs_late[pick] -= last
                after_bodies = [list(body) for body in bodies]
                if last:
                    after_bodies[pick][not above_sixth] -= 1
                    choices[pick] = [(other, other_last) for other in (True, False) for other_last in (True, False)
                                     if after_bodies[pick][not other]] or [None]
                else:
                    choices[pick] = [(above_sixth, True), (above_sixth, False)]

            # The scheduler counts an issue's level one cycle late, so its
            # assertions see the issue's entry before its counts.
            upper_late = upper_now
            near_late = near_now
            if ended:
                held_late = held_late[:deciding[0]] + held_late[deciding[0] + 1:]
                runs_late = runs_late[:deciding[0]] + runs_late[deciding[0] + 1:]
                upper_late = upper_late[:deciding[0]] + upper_late[deciding[0] + 1:]
                near_late = near_late[:deciding[0]] + near_late[deciding[0] + 1:]
            late = share_assertions(entries, reserve, held_late, runs_late, upper_late, near_late)

            # outlines that can follow
            for test in tests:
                after_flight = flight[1:] + (test,)
                if ended:
                    after_flight = tuple(entry if entry is None or entry[0] < deciding[0]
                                         else (entry[0] - 1, entry[1]) for entry in after_flight)
                own = own_tests(after_flight, len(keep))
                if not all((after_bodies[index][0], after_bodies[index][1], choices[index][0], own[place])
                           in outlines for place, index in enumerate(keep) if index != pick):
                    continue
                stuck = room and pick is None and after_flight == (None, None, None) \
                    and any(body[0] + body[1] for body in after_bodies)
                for top in choices[pick] if pick is not None else [None]:
                    if pick is not None and (after_bodies[pick][0], after_bodies[pick][1], top,
                                             own[keep.index(pick)]) not in outlines:
                        continue
                    after = tuple((after_bodies[index][0], after_bodies[index][1],
                                   top if index == pick else choices[index][0]) for index in keep)
                    yield (push, single, room, pick, test), (after, after_flight), \
                        failure or ("no instance can issue and nothing is in flight" if stuck else late)


def share_search(entries, reserve=RESERVE, instances=2, walks=None):
    """Every path of the sharing rules with up to `instances` instances in a
    tile; returns (failure or None, states, fullest, trace)."""
    outlines = coarse_outlines((walks or WalkSearch()).outlines)
    start = ((), (None, None, None))
    previous = {start: None}
    settled = set()
    queue = collections.deque([start])
    fullest = 0

    def trace(state, action):
        steps = [(state, action)]
        while previous[state] is not None:
            state, action = previous[state]
            steps.append((state, action))
        return list(reversed(steps))

    while queue:
        state = queue.popleft()
        for action, after, failure in share_slot(state, entries, reserve, outlines):
            if failure:
                return failure, len(previous), fullest, trace(state, action + (0,))
            if after in settled:
                continue
            settled.add(after)

            # roots, while the admission rule allows
            following = [after]
            while True:
                admitted, flight = following[-1]
                held, runs, upper, near = share_counts(admitted, flight)
                failure = share_assertions(entries, reserve, held, runs, upper, near)
                if sum(held) > entries:
                    failure = "root admitted with no free entry"
                if failure:
                    return failure, len(previous), fullest, trace(state, action + (len(following) - 1,))
                fullest = max(fullest, sum(held))
                if len(admitted) == instances or admitted and entries - sum(held) + held[0] - reserve <= 0:
                    break
                following.append((admitted + ((1, 0, (True, True)),), flight))
            for roots, successor in enumerate(following):
                if successor not in previous:
                    previous[successor] = (state, action + (roots,))
                    queue.append(successor)
    return None, len(previous), fullest, []


def concrete_walks(steps, children=4):
    """Trees whose walks follow a trace of share_search, one per instance, as
    (slot of admission, tree); None when some instance's part fits no walk."""
    walks = []
    starts = []
    places = []
    for slot, ((instances, flight), action) in enumerate(steps):
        push, single, room, pick, test, roots = action
        deciding = flight[0]
        ended = deciding is not None and not push and share_counts(instances, flight)[0][deciding[0]] == 1
        following = steps[slot + 1][0] if slot + 1 < len(steps) else None
        for number, index in enumerate(places):
            if index is None:
                continue
            place = index - (ended and index > deciding[0])
            frontier = {}
            for (stack, tests), tokens in walks[number].items():
                counts = [None]
                if deciding is not None and deciding[0] == index and tests[0] < LAST_LEVEL:
                    counts = [0] if not push else [1] if single else range(2, children + 1)
                for count in counts:
                    runs = list(stack) + ([(tests[0] + 1, count)] if count else [])
                    picked = ("issue" if pick == index else "stall",) if runs else ()
                    issued = None
                    if pick == index:
                        if not runs or test_kind(runs[-1][0]) != test[1]:
                            continue
                        issued, left = runs.pop()
                        if left > 1:
                            runs.append((issued, left - 1))
                    after = (tuple(runs), tests[1:] + (issued,))
                    if following is not None:
                        if ended and index == deciding[0]:
                            if after != ((), (None, None, None)):
                                continue
                        elif coarse_outlines([walk_outline(*after)]) != \
                                {following[0][place] + (own_tests(following[1], len(following[0]))[place],)}:
                            continue
                    frontier.setdefault(after, tokens + (() if count is None else (count,)) + picked)
            if not frontier:
                return None
            walks[number] = frontier
            places[number] = None if ended and index == deciding[0] else place
        for root in range(roots):
            walks.append({(((0, 1),), (None, None, None)): ()})
            starts.append(slot)
            places.append(len(instances) - ended + root)
    return [(start, replay_walk(next(iter(walk.values())))[0]) for start, walk in zip(starts, walks)]


def format_trace(steps, entries):
    lines = []
    kinds = {ABOVE_FIFTH: "above the fifth level", FIFTH: "on the fifth level", SIXTH: "on the sixth level"}
    for slot, (state, action) in enumerate(steps):
        instances, flight = state
        held = share_counts(instances, flight)[0]
        push, single, room, pick, test, roots = action
        holding = ", ".join("instance %d holds %d" % (index, held[index]) for index in range(len(instances)))
        if flight[0] is None:
            decision = "no decision"
        elif push:
            decision = "instance %d writes a child run%s" % (flight[0][0], " of one node" if single else "")
        else:
            decision = "instance %d frees an entry" % flight[0][0]
        if pick is None:
            issue = "no issue" if room else "no issue (back-pressure)"
        else:
            issue = "instance %d issues a node %s" % (pick, kinds[test[1]])
        lines.append("slot %3d: %s, %d free; %s, %s%s" % (
            slot, holding or "no instance", entries - sum(held), decision, issue,
            ", %d root(s) admitted" % roots if roots else ""))
    return lines


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reserve", type=int, default=RESERVE,
                        help="G for the exhaustive searches (default %(default)s, as built)")
    parser.add_argument("--sharing", action="store_true",
                        help="also search the sharing rules with two instances at 24 entries (about 2 minutes)")
    args = parser.parse_args(argv)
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

    # every tree, by exhaustive search
    start = time.time()
    walks = WalkSearch()
    busy = WalkSearch(stalls=False)
    print("walk search, every tree of six levels and up to four children: peak %d entries with any slot "
          "left without an issue, %d with an issue in every slot (%.1f s)"
          % (walks.peak, busy.peak, time.time() - start))
    tree, peak, held = replay_walk(busy.tokens())
    print("  a %d-node tree that reaches %d: %s" % (tree_tests(tree), peak, format_tree(tree)))
    counterexample = walk_counterexample(args.reserve, walks)
    if counterexample:
        status = 1
        tree, peak, held = counterexample
        print("G = %d is too small: this %d-node tree holds %d entries in slot %d of its walk"
              % (args.reserve, tree_tests(tree), peak, held.index(peak) + 1))
        print("  %s" % format_tree(tree))
        print("  entries held after each slot: %s" % " ".join(map(str, held)))

    # the third cut's figure, from every start it covers and more
    start = time.time()
    level, extra = CUT_RESERVES[0]
    worst, state = cut_extra(level)
    print("cut search, no work on the first %d levels: at most runs + %d, from %s (%.1f s)"
          % (level + 1, worst, state, time.time() - start))
    if worst > extra:
        status = 1
        print("the cut reserve of runs + %d is too small" % extra)

    # sharing rules, all paths
    for instances in (1, 2) if args.sharing else (1,):
        start = time.time()
        failure, states, fullest, steps = share_search(24, args.reserve, instances, walks)
        print("sharing search, 24 entries, G = %d, up to %d instance%s: %s in %d states, up to %d entries "
              "in use (%.1f s)" % (args.reserve, instances, "s" if instances > 1 else "",
                                   failure or "no failure", states, fullest, time.time() - start))
        if failure:
            status = 1
            for line in format_trace(steps, 24):
                print("  " + line)
            trees = concrete_walks(steps)
            if trees is None:
                print("  No trees give this path. The outlines allow it, but no pair of walks follows it.")
            for slot, tree in trees or []:
                print("  root admitted in slot %d: %s" % (slot, format_tree(tree)))

    print("OCCUPANCY PASS" if status == 0 else "OCCUPANCY FAIL")
    return status


if __name__ == "__main__":
    sys.exit(main())
