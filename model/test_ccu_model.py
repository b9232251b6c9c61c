"""Checks of the reference model against hand-worked values and its own invariants."""

import random
import unittest
from fractions import Fraction

import ccu_model as cm
import ccu_occupancy


class Formats(unittest.TestCase):

    def test_round_trips(self):
        rng = random.Random(1)
        for _ in range(200):
            inst = cm.Instance(rng.randint(-32768, 32767), rng.randint(-32768, 32767),
                               rng.randint(-32768, 32767), rng.randrange(8), rng.randrange(16),
                               rng.randrange(1024), rng.randrange(65536))
            self.assertEqual(cm.unpack_instance(cm.pack_instance(inst)), inst)
            node = cm.Node(rng.randint(-32768, 32767), rng.randint(-32768, 32767),
                           rng.randint(-32768, 32767), rng.randrange(65536), rng.randrange(1024),
                           rng.randrange(8), rng.getrandbits(32), rng.randrange(8))
            self.assertEqual(cm.unpack_node(cm.pack_node(node)), node)
            ctx = cm.Context(rng.randrange(1024), rng.randrange(4), rng.randrange(4),
                             rng.randrange(16), rng.getrandbits(24), rng.randrange(8))
            self.assertEqual(cm.unpack_context(cm.pack_context(ctx)), ctx)

    def test_kinds(self):
        self.assertEqual(cm.descriptor_kind(cm.pack_instance(cm.Instance(0, 0, 0, 0, 1, 0, 0))), 2)
        self.assertEqual(cm.descriptor_kind(cm.pack_node_load(cm.NodeLoad(0, 0, 0))), 1)


class Arithmetic(unittest.TestCase):

    def test_tables(self):
        self.assertEqual(cm.RCP_HI[0], 32768)
        self.assertEqual(cm.RCP_LO[0], 32513)
        self.assertEqual(cm.RCP_HI[127], 16449)
        self.assertEqual(cm.RCP_LO[127], 16384)
        self.assertEqual(cm.reciprocal_index(1), (0, 0))
        self.assertEqual(cm.reciprocal_index(3), (1, 64))
        self.assertEqual(cm.reciprocal_index(0x1FF), (8, 127))

    def test_pyramid_layout(self):
        self.assertEqual(cm.BASE[6] + 1, 703)
        for level in range(6):
            self.assertEqual(cm.BASE[level] + cm.QW[level] * cm.QH[level], cm.BASE[level + 1])

    def test_edges_bound_the_quotient(self):
        rng = random.Random(2)
        for _ in range(20000):
            zn = rng.randint(1, 1 << rng.randint(1, 43))
            zf = zn + rng.randint(0, 1 << rng.randint(0, 43))
            x = rng.randint(-(1 << rng.randint(0, 43)), 1 << rng.randint(0, 43))
            low = min(Fraction(x, zn), Fraction(x, zf))
            high = max(Fraction(x, zn), Fraction(x, zf))
            if -16 <= low <= 4096:
                self.assertLessEqual(cm.rect_edge(x, zn, zf, False), low)
            if -16 <= high <= 4096:
                self.assertGreaterEqual(cm.rect_edge(x, zn, zf, True), high)

    def test_planes(self):
        views = cm.Views()
        views.planes[0] = [(1, 0, 0, 0)] + [(0, 0, 0, 1 << 30)] * 5
        views.norm_bound[0] = 1
        self.assertEqual(cm.plane_stage(views, (-11, 0, 0), 10, 1, 0), (0, 0b111110))
        self.assertEqual(cm.plane_stage(views, (-10, 0, 0), 10, 1, 0), (1, 0b111110))
        self.assertEqual(cm.plane_stage(views, (10, 0, 0), 10, 1, 0), (1, 0b111111))
        self.assertEqual(cm.plane_stage(views, (-50, 0, 0), 10, 1, 1), (1, 0b111111))


class Walks(unittest.TestCase):

    def test_cycle_ends_with_error(self):
        views = cm.Views()
        views.planes[0] = [(0, 0, 0, 1)] * 6
        node = cm.pack_node(cm.Node(0, 0, 0, 0, 4, 1, 77))
        staging = {4: node}
        walk = cm.walk_instance(views, {}, staging, cm.Instance(0, 0, 0, 0, 1, 4, 9))
        self.assertEqual(walk.tests, 6)
        self.assertTrue(walk.dropped)
        self.assertEqual(walk.survivors, [])

    def test_run_past_half_is_dropped(self):
        views = cm.Views()
        views.planes[0] = [(0, 0, 0, 1)] * 6
        staging = {508: cm.pack_node(cm.Node(0, 0, 0, 0, 510, 4, 1))}
        walk = cm.walk_instance(views, {}, staging, cm.Instance(0, 0, 0, 0, 1, 508, 3))
        self.assertEqual((walk.tests, walk.dropped), (1, True))

    def test_load_wraps_in_half(self):
        beats = cm.load_beats(cm.NodeLoad(0x1000 | 7, 512 + 510 + 1, 2))
        self.assertEqual([index for _, index in beats], [1022, 512, 514])
        self.assertEqual(cm.load_bursts(cm.NodeLoad(0xFE0, 0, 17)), [(0xFE0, 0), (0x1000, 15),
                                                                      (0x1200, 0)])


class Scenes(unittest.TestCase):

    def test_cull_scene_needs_parent_masks(self):
        """Retesting skipped planes or dead views must change the cull scene's survivors."""
        import gen_cases

        def survivors():
            case, _ = gen_cases.case_scene("cull_views", 1, False, 0, 16, 0x2000)
            return sorted(case.unit.outcome.survivors)

        reference = survivors()
        plane_stage = cm.plane_stage
        test_node = cm.test_node
        try:
            cm.plane_stage = lambda views, world, radius, live, inside: plane_stage(
                views, world, radius, live, 0)
            self.assertNotEqual(survivors(), reference)
            cm.plane_stage = plane_stage
            cm.test_node = lambda views, hiz, record, ctx, inst: test_node(
                views, hiz, record, cm.Context(ctx.node, ctx.left, ctx.slot, inst.view_mask,
                                               ctx.inside, ctx.depth), inst)
            self.assertNotEqual(survivors(), reference)
        finally:
            cm.plane_stage = plane_stage
            cm.test_node = test_node


class Occupancy(unittest.TestCase):

    def test_reserve_and_progress(self):
        tree = ccu_occupancy.full_tree(4, 6)
        for entries in (24, 40):
            tile, _, _ = ccu_occupancy.run_tile(entries, [tree] * 4)
            self.assertEqual(tile.tests, 4 * 1365)
            self.assertLessEqual(max(i.peak for _, i in tile.done), ccu_occupancy.RESERVE)


if __name__ == "__main__":
    unittest.main()
