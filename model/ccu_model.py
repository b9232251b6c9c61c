"""Bit-exact reference model of the Kratie-CCU node test and of the whole unit."""

from dataclasses import dataclass, field

SCREEN_WIDTH = 3840
SCREEN_HEIGHT = 2160
MAX_DEPTH = 5
HALF_RECORDS = 512
NODE_RECORDS = 1024
HIZ_WORDS = 1024

KIND_NODE_LOAD = 1
KIND_INSTANCE = 2

ERROR_CHILD_DROP = 1
ERROR_AXI_RESP = 2
ERROR_BAD_DESC = 4

# Hi-Z pyramid layout per level
QW = (30, 15, 8, 4, 2, 1, 1)
QH = (17, 9, 5, 3, 2, 1, 1)
BASE = (0, 510, 645, 685, 697, 701, 702)

# Reciprocal bounds
RCP_HI = tuple(-(-(1 << 22) // (128 + m)) for m in range(128))
RCP_LO = tuple((1 << 22) // (129 + m) for m in range(128))


class ModelError(Exception):
    """A scene that the specification leaves undefined, such as a read of an unwritten record."""


def bits(value, high, low):
    """Field [high:low] of an integer."""
    return (value >> low) & ((1 << (high - low + 1)) - 1)


def sext(value, width):
    """Two's complement value of the low width bits."""
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def floor_shift(value, amount):
    """floor(value / 2^amount)."""
    return value >> amount


def ceil_shift(value, amount):
    """ceil(value / 2^amount)."""
    return -((-value) >> amount)


# Formats

@dataclass(frozen=True)
class Instance:
    """INSTANCE descriptor fields."""
    tx: int
    ty: int
    tz: int
    scale: int
    view_mask: int
    root: int
    instance_id: int


@dataclass(frozen=True)
class NodeLoad:
    """NODE_LOAD descriptor fields."""
    address: int
    first: int
    beats_minus_one: int


@dataclass(frozen=True)
class Node:
    """Node record fields, child_count as stored."""
    cx: int
    cy: int
    cz: int
    radius: int
    first_child: int
    child_count: int
    cluster_id: int
    flags: int = 0


@dataclass(frozen=True)
class Context:
    """Context fields."""
    node: int
    left: int
    slot: int
    live: int
    inside: int
    depth: int


def pack_instance(inst):
    """INSTANCE descriptor (128 bits) from an Instance."""
    word = inst.tx & 0xFFFF
    word |= (inst.ty & 0xFFFF) << 16
    word |= (inst.tz & 0xFFFF) << 32
    word |= (inst.scale & 7) << 48
    word |= (inst.view_mask & 15) << 51
    word |= (inst.root & 1023) << 55
    word |= (inst.instance_id & 0xFFFF) << 65
    return word | (KIND_INSTANCE << 126)


def unpack_instance(word):
    """Instance from an INSTANCE descriptor or from the tile's 81-bit ctx_data."""
    return Instance(tx=sext(bits(word, 15, 0), 16), ty=sext(bits(word, 31, 16), 16),
                    tz=sext(bits(word, 47, 32), 16), scale=bits(word, 50, 48),
                    view_mask=bits(word, 54, 51), root=bits(word, 64, 55),
                    instance_id=bits(word, 80, 65))


def pack_node_load(load):
    """NODE_LOAD descriptor (128 bits) from a NodeLoad."""
    word = load.address & ((1 << 40) - 1)
    word |= (load.first & 1023) << 40
    word |= (load.beats_minus_one & 255) << 50
    return word | (KIND_NODE_LOAD << 126)


def unpack_node_load(word):
    """NodeLoad from a NODE_LOAD descriptor."""
    return NodeLoad(address=bits(word, 39, 0), first=bits(word, 49, 40),
                    beats_minus_one=bits(word, 57, 50))


def descriptor_kind(word):
    """Kind field [127:126] of a descriptor."""
    return bits(word, 127, 126)


def pack_node(node):
    """Node record (128 bits) from a Node."""
    word = node.cx & 0xFFFF
    word |= (node.cy & 0xFFFF) << 16
    word |= (node.cz & 0xFFFF) << 32
    word |= (node.radius & 0xFFFF) << 48
    word |= (node.first_child & 1023) << 64
    word |= (node.child_count & 7) << 74
    word |= (node.flags & 7) << 77
    word |= (node.cluster_id & 0xFFFFFFFF) << 80
    return word


def unpack_node(word):
    """Node from a 128-bit record, reserved bits ignored."""
    return Node(cx=sext(bits(word, 15, 0), 16), cy=sext(bits(word, 31, 16), 16),
                cz=sext(bits(word, 47, 32), 16), radius=bits(word, 63, 48),
                first_child=bits(word, 73, 64), child_count=bits(word, 76, 74),
                flags=bits(word, 79, 77), cluster_id=bits(word, 111, 80))


def pack_survivor(cluster_id, instance_id, view_mask, level):
    """Survivor record (64 bits) with the valid bit set."""
    word = cluster_id & 0xFFFFFFFF
    word |= (instance_id & 0xFFFF) << 32
    word |= (view_mask & 15) << 48
    word |= (level & 7) << 52
    return word | (1 << 63)


def unpack_survivor(word):
    """(cluster_id, instance_id, view_mask, level, valid) of a survivor record."""
    return (bits(word, 31, 0), bits(word, 47, 32), bits(word, 51, 48),
            bits(word, 54, 52), bits(word, 63, 63))


def pack_context(ctx):
    """48-bit context from a Context, flags zero."""
    word = ctx.node & 1023
    word |= (ctx.left & 3) << 10
    word |= (ctx.slot & 3) << 12
    word |= (ctx.live & 15) << 14
    word |= (ctx.inside & 0xFFFFFF) << 18
    word |= (ctx.depth & 7) << 42
    return word


def unpack_context(word):
    """Context from a 48-bit word."""
    return Context(node=bits(word, 9, 0), left=bits(word, 11, 10), slot=bits(word, 13, 12),
                   live=bits(word, 17, 14), inside=bits(word, 41, 18), depth=bits(word, 44, 42))


def root_context(inst, slot=0):
    """Context that admission writes for an instance's root."""
    return Context(node=inst.root, left=0, slot=slot, live=inst.view_mask, inside=0, depth=0)


# Views

@dataclass
class Views:
    """Plane and view registers plus the CTRL fields that the node test reads."""
    planes: list = field(default_factory=lambda: [[(0, 0, 0, 0)] * 6 for _ in range(4)])
    norm_bound: list = field(default_factory=lambda: [0, 0, 0, 0])
    projection: list = field(default_factory=lambda: [(0, 0, 0, 0)] * 3)
    hiz_enable: bool = False
    depth_shift: int = 0


def plane_register_writes(views):
    """(byte offset, data) APB writes that load the plane block for views."""
    writes = []
    for v in range(4):
        for p in range(6):
            nx, ny, nz, d = views.planes[v][p]
            base = 0x100 + 0x80 * v + 0x10 * p
            writes.append((base, (nx & 0xFFFF) | ((ny & 0xFFFF) << 16)))
            writes.append((base + 4, nz & 0xFFFF))
            writes.append((base + 8, d & 0xFFFFFFFF))
        writes.append((0x100 + 0x80 * v + 0x60, views.norm_bound[v] & 0xFFFF))
    for r in range(3):
        nx, ny, nz, d = views.projection[r]
        base = 0x300 + 0x10 * r
        writes.append((base, (nx & 0xFFFF) | ((ny & 0xFFFF) << 16)))
        writes.append((base + 4, nz & 0xFFFF))
        writes.append((base + 8, d & 0xFFFFFFFF))
    return writes


def ctrl_word(run, views):
    """CTRL register value."""
    return int(bool(run)) | (int(views.hiz_enable) << 1) | ((views.depth_shift & 31) << 8)


# Node test arithmetic

def world_sphere(node, inst):
    """(Wx, Wy, Wz, R) of a node under its instance's translation and scale."""
    s = inst.scale
    return ((node.cx << s) + inst.tx, (node.cy << s) + inst.ty, (node.cz << s) + inst.tz,
            node.radius << s)


def plane_distance(plane, world):
    """Exact n.W + d of a plane or projection row."""
    nx, ny, nz, d = plane
    return nx * world[0] + ny * world[1] + nz * world[2] + d


def plane_stage(views, world, radius, live, inside):
    """(live, inside) after the frustum planes of every live view."""
    for v in range(4):
        if not (live >> v) & 1:
            continue
        rt = radius * views.norm_bound[v]
        for p in range(6):
            bit = 6 * v + p
            if (inside >> bit) & 1:
                continue
            dist = plane_distance(views.planes[v][p], world)
            if dist < -rt:
                live &= ~(1 << v)
            elif dist >= rt:
                inside |= 1 << bit
    return live, inside


def reciprocal_index(z):
    """(e, m) of a positive z: leading-one position and the seven bits below it."""
    if z <= 0:
        raise ValueError("reciprocal of a non-positive depth")
    e = z.bit_length() - 1
    if e >= 7:
        m = (z >> (e - 7)) & 127
    else:
        m = (z << (7 - e)) & 127
    return e, m


def rect_edge(x, zn, zf, upper):
    """One screen edge for numerator x, before the screen clamp; upper is x1 or y1."""
    if not upper:
        use_near = x < 0
    else:
        use_near = x > 0
    z = zn if use_near else zf
    e, m = reciprocal_index(z)
    r = RCP_HI[m] if use_near else RCP_LO[m]
    k = max(0, e - 13)
    xs = ceil_shift(x, k) if upper else floor_shift(x, k)
    xc = min(max(xs, -(1 << 27)), (1 << 27) - 1)
    shift = e + 15 - k
    return ceil_shift(xc * r, shift) if upper else floor_shift(xc * r, shift)


@dataclass(frozen=True)
class Lookup:
    """Screen rectangle, level, quad address and covered texel columns and rows."""
    x0: int
    y0: int
    x1: int
    y1: int
    zn: int
    level: int
    address: int
    columns: tuple
    rows: tuple


def hiz_lookup(views, world, radius):
    """Lookup of a sphere that view 0 still holds, or None when no lookup is made."""
    rt = radius * views.norm_bound[0]
    u = plane_distance(views.projection[0], world)
    v = plane_distance(views.projection[1], world)
    w = plane_distance(views.projection[2], world)
    zn = w - rt
    zf = w + rt
    if zn < 1:
        return None
    x0 = min(max(rect_edge(u - rt, zn, zf, False), 0), SCREEN_WIDTH - 1)
    x1 = min(max(rect_edge(u + rt, zn, zf, True), 0), SCREEN_WIDTH - 1)
    y0 = min(max(rect_edge(v - rt, zn, zf, False), 0), SCREEN_HEIGHT - 1)
    y1 = min(max(rect_edge(v + rt, zn, zf, True), 0), SCREEN_HEIGHT - 1)
    level = 6
    for candidate in range(7):
        shift = 7 + candidate
        if x0 >> shift == x1 >> shift and y0 >> shift == y1 >> shift:
            level = candidate
            break
    shift = 7 + level
    address = BASE[level] + (y0 >> shift) * QW[level] + (x0 >> shift)
    texel = 6 + level
    columns = tuple(range((x0 >> texel) & 1, ((x1 >> texel) & 1) + 1))
    rows = tuple(range((y0 >> texel) & 1, ((y1 >> texel) & 1) + 1))
    return Lookup(x0, y0, x1, y1, zn, level, address, columns, rows)


def hiz_occluded(views, lookup, quad):
    """True when the quad's covered texels all lie nearer than the sphere."""
    tmax = 0
    for row in lookup.rows:
        for column in lookup.columns:
            tmax = max(tmax, (quad >> (16 * (column + 2 * row))) & 0xFFFF)
    dn = min(lookup.zn >> views.depth_shift, 65535)
    return dn > tmax


@dataclass(frozen=True)
class TestResult:
    """Outcome of one node test: masks, lookup, and exactly one decision."""
    live: int
    inside: int
    lookup: object
    survivor: object
    children: object
    dropped: bool


def child_run_in_half(root, node):
    """True when the node's children lie in the root's half without wrapping past its end."""
    count = min(node.child_count, 4)
    if (node.first_child >> 9) != (root >> 9):
        return False
    return (node.first_child & 511) + count - 1 <= 511


def test_node(views, hiz, record, ctx, inst):
    """Test the run's next node (record: 128-bit word or Node) for a context of an instance.

    hiz maps quad address to a 64-bit quad and is read only when a lookup is made.
    """
    node = record if isinstance(record, Node) else unpack_node(record)
    world = world_sphere(node, inst)
    radius = world[3]
    live, inside = plane_stage(views, world, radius, ctx.live, ctx.inside)
    lookup = None
    if live & 1 and views.hiz_enable:
        lookup = hiz_lookup(views, world, radius)
        if lookup is not None:
            if lookup.address not in hiz:
                raise ModelError("Hi-Z quad %d read before it was written" % lookup.address)
            if hiz_occluded(views, lookup, hiz[lookup.address]):
                live &= ~1
    survivor = None
    children = None
    dropped = False
    count = min(node.child_count, 4)
    if live == 0:
        pass
    elif count == 0:
        survivor = pack_survivor(node.cluster_id, inst.instance_id, live, ctx.depth)
    elif ctx.depth == MAX_DEPTH or not child_run_in_half(inst.root, node):
        dropped = True
    else:
        children = Context(node=node.first_child, left=count - 1, slot=ctx.slot, live=live,
                           inside=inside, depth=ctx.depth + 1)
    return TestResult(live, inside, lookup, survivor, children, dropped)


@dataclass
class Walk:
    """Everything that one instance's walk produces."""
    survivors: list = field(default_factory=list)
    tests: int = 0
    lookups: int = 0
    dropped: bool = False


def walk_instance(views, hiz, staging, inst):
    """Walk an instance's hierarchy; staging maps node index to a 128-bit record."""
    walk = Walk()
    runs = [root_context(inst)]
    while runs:
        ctx = runs.pop()
        for offset in range(ctx.left + 1):
            index = (ctx.node + offset) % NODE_RECORDS
            if index not in staging:
                raise ModelError("node %d read before it was loaded" % index)
            result = test_node(views, hiz, staging[index], ctx, inst)
            walk.tests += 1
            if result.lookup is not None:
                walk.lookups += 1
            if result.survivor is not None:
                walk.survivors.append(result.survivor)
            if result.dropped:
                walk.dropped = True
            if result.children is not None:
                runs.append(result.children)
    return walk


# Unit

@dataclass
class Outcome:
    """Observable results of a descriptor stream."""
    survivors: list = field(default_factory=list)
    tests: int = 0
    lookups: int = 0
    instances: int = 0
    error: int = 0
    drop_instances: list = field(default_factory=list)
    axi_beats: int = 0
    axi_bursts: int = 0


def load_beats(load):
    """(L2 beat address, first record index) of every beat of a NODE_LOAD."""
    half = (load.first >> 9) & 1
    first = load.first & 0x1FE
    base = load.address & ~31
    beats = []
    for k in range(load.beats_minus_one + 1):
        index = (half << 9) | ((first + 2 * k) & 511)
        beats.append((base + 32 * k, index))
    return beats


def load_bursts(load):
    """(address, arlen) of the INCR bursts that a NODE_LOAD needs."""
    address = load.address & ~31 & ((1 << 40) - 1)
    remaining = load.beats_minus_one + 1
    bursts = []
    while remaining:
        to_boundary = (4096 - (address & 4095)) // 32
        beats = min(16, remaining, to_boundary)
        bursts.append((address, beats - 1))
        address += 32 * beats
        remaining -= beats
    return bursts


class Unit:
    """The whole unit: staging buffer, Hi-Z buffer and plane registers, fed one descriptor at a time.

    l2 maps a 32-byte-aligned byte address to a 256-bit beat, and l2_errors holds the
    addresses whose beats return an error response.
    """

    def __init__(self, views, hiz=None, l2=None, l2_errors=()):
        self.views = views
        self.hiz = dict(hiz or {})
        self.l2 = dict(l2 or {})
        self.l2_errors = set(l2_errors)
        self.staging = {}
        self.outcome = Outcome()

    def node_load(self, load):
        """Copy a NODE_LOAD's records from L2 into the staging buffer."""
        self.outcome.axi_bursts += len(load_bursts(load))
        for address, index in load_beats(load):
            self.outcome.axi_beats += 1
            if address in self.l2_errors:
                self.outcome.error |= ERROR_AXI_RESP
                continue
            if address not in self.l2:
                raise ModelError("L2 beat 0x%x has no contents" % address)
            beat = self.l2[address]
            self.staging[index] = beat & ((1 << 128) - 1)
            self.staging[index + 1] = beat >> 128

    def instance(self, inst):
        """Walk one instance against the staging buffer as it now stands."""
        walk = walk_instance(self.views, self.hiz, self.staging, inst)
        self.outcome.survivors.extend(walk.survivors)
        self.outcome.tests += walk.tests
        self.outcome.lookups += walk.lookups
        self.outcome.instances += 1
        if walk.dropped:
            self.outcome.error |= ERROR_CHILD_DROP
            if inst.instance_id not in self.outcome.drop_instances:
                self.outcome.drop_instances.append(inst.instance_id)

    def descriptor(self, word):
        """Take one 128-bit descriptor in stream order."""
        kind = descriptor_kind(word)
        if kind == KIND_NODE_LOAD:
            self.node_load(unpack_node_load(word))
        elif kind == KIND_INSTANCE:
            self.instance(unpack_instance(word))
        else:
            self.outcome.error |= ERROR_BAD_DESC

    def run(self, descriptors):
        """Take a descriptor stream and return the accumulated Outcome."""
        for word in descriptors:
            self.descriptor(word)
        return self.outcome
