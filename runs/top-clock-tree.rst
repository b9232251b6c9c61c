Top clock tree: hold repair ran out of buffers
==============================================

``make clock-top`` builds the top's tree and repairs hold. It stopped with
RSZ-0060 (hold repair reached its buffer limit).

The tree builder put the clock gates and the eight tile clock pins on one
tree. At the fast corner, registers behind clock gates, such as the
configuration spine stages (``u_cfg.spine_*``), were clocked about 215 ps
after the ungated ones, and every path from an ungated register into them
needed hold buffers.

The plan asks for the opposite at the tile pins: the top's tree drives each
tile pin earlier by the tile's own insertion delay, so that flops on both
sides of a tile boundary stay within 30 ps. The next attempt builds the
tile-pin branch separately from the register tree, hangs the SRAM clock pins
on the register tree after the tree is built, and balances the gated branches
before hold repair. Nothing after the clock tree has been run at the top.
