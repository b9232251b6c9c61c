"""Exhaustive occupancy searches: checked against every state on small trees, and seen to fail below the bound."""

import unittest

import ccu_occupancy as occupancy


class WalkSearch(unittest.TestCase):

    @classmethod
    def setUpClass(cls):
        cls.walks = occupancy.WalkSearch()

    def test_bound(self):
        self.assertEqual(self.walks.peak, occupancy.RESERVE)
        self.assertEqual(occupancy.WalkSearch(stalls=False).peak, occupancy.RESERVE)
        self.assertIsNone(occupancy.walk_counterexample(occupancy.RESERVE, self.walks))

    def test_fifteen_is_too_small(self):
        tree, peak, held = occupancy.walk_counterexample(15, self.walks)
        self.assertEqual(peak, 16)
        self.assertEqual(occupancy.tree_tests(tree), 29)
        self.assertEqual(len(held), 18)

        # the cycle model walks the same tree to the same peak
        tile, _, _ = occupancy.run_tile(64, [tree], reserve=64)
        self.assertEqual(tile.done[0][1].peak, 16)

    def test_against_every_state(self):
        for levels, children, stalls in ((4, 3, True), (5, 2, True), (4, 4, True), (6, 2, False), (4, 4, False)):
            walks = occupancy.WalkSearch(levels, children, stalls)
            peak, outlines = occupancy.walk_by_states(levels, children, stalls)
            self.assertEqual(walks.peak, peak)
            self.assertEqual(walks.outlines, outlines)
            tree, replayed, _ = occupancy.replay_walk(walks.tokens(), levels)
            self.assertEqual(replayed, peak)

        # Slots without an issue can raise the peak, so the search must not leave them out.
        self.assertEqual(occupancy.WalkSearch(5, 3, True).peak, 13)
        self.assertEqual(occupancy.WalkSearch(5, 3, False).peak, 12)


class CutSearch(unittest.TestCase):

    def test_third_cut(self):
        level, extra = occupancy.CUT_RESERVES[0]
        worst, state = occupancy.cut_extra(level)
        self.assertEqual(worst, extra)

        # Three fourth-level tests in flight and nothing else reach it.
        self.assertEqual(state, ((), (3, 3, 3)))

    def test_cut_too_small(self):
        # A chain to a third-level node with three children, each heading a
        # full subtree, puts three fourth-level tests in flight with no run.
        subtree = occupancy.full_tree(4, 3)
        tree = ((((subtree,) * 3,),),)
        saved = occupancy.CUT_RESERVES
        occupancy.CUT_RESERVES = ((3, 8),) + saved[1:]
        try:
            with self.assertRaisesRegex(AssertionError, "above its cut reserve 8"):
                occupancy.run_tile(24, [tree])
        finally:
            occupancy.CUT_RESERVES = saved
        tile, _, _ = occupancy.run_tile(24, [tree])
        self.assertEqual(tile.done[0][1].peak, 9)


class SharingSearch(unittest.TestCase):

    @classmethod
    def setUpClass(cls):
        cls.walks = occupancy.WalkSearch()

    def test_one_instance(self):
        failure, states, fullest, _ = occupancy.share_search(24, occupancy.RESERVE, 1, self.walks)
        self.assertIsNone(failure)
        self.assertEqual(fullest, occupancy.RESERVE)

    def test_reserve_below_one_walk(self):
        # With G = 9 in a 16-entry file, a second root goes in while the
        # first walk still needs its last entry.
        failure, _, _, steps = occupancy.share_search(16, 9, 2, self.walks)
        self.assertEqual(failure, "root admitted with no free entry")
        trees = occupancy.concrete_walks(steps)
        self.assertEqual([slot for slot, _ in trees], [0, 18])
        self.assertEqual(occupancy.tree_tests(trees[0][1]), 29)

        # the cycle model over-commits on the same trees
        tile = occupancy.Tile(16, reserve=9)
        with self.assertRaisesRegex(AssertionError, "over-committed"):
            for cycle in range(1000):
                for slot, tree in trees:
                    if cycle == slot * occupancy.SLOT_PERIOD + 1:
                        self.assertTrue(tile.ready())
                        tile.admit(tree, slot, slot)
                tile.step(cycle)


if __name__ == "__main__":
    unittest.main()
