Aare-LZD integration notes
==========================

``lzd_top`` is a hard block of 401.3 x 483.0 um in ASAP7 (the die of the
present placement; the outline is fixed at RTL freeze) that decompresses raw LZMA records of up to 16 KB with four engines. It
runs its data ports on ``clk`` at 900 MHz and its APB registers on ``pclk`` at
100 MHz. The ports and registers are specified in ``doc/interface.rst`` and
the design in ``doc/plan.rst``. These notes cover what the chip must provide
and what it can rely on.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Pin edge
     - Requirement
   * - ``clk``
     - South
     - 1.111 ns in functional use, 10 ns in scan shift. The chip's tree must
       deliver it so that the block's port registers and the registers on the
       other side of each interface are clocked together. The block's
       insertion delay is in its Liberty view.
   * - ``pclk``
     - West
     - 10 ns, asynchronous to ``clk``.
   * - ``rst_n``
     - South
     - Asserted asynchronously, released synchronously inside the block.
   * - ``presetn``
     - West
     - Asserted asynchronously, released synchronously inside the block.

Each reset acts on its own domain. After ``rst_n`` rises, the block takes no
descriptor or beat while its engines finish their own reset, and the first
descriptor can be taken on the 21st ``clk`` edge after the rise, as the
interface's Resets section counts it. After ``presetn`` rises, ``pready``
stays low for 2 ``pclk`` cycles.

When ``rst_n`` falls, ``s_axis_tready``, ``s_desc_ready`` and
``m_axis_tvalid`` fall at the pins within 0.3 ns, without a clock edge. For
the next ``clk`` edge to see them low at the far end, ``rst_n`` must fall at
least 0.3 ns plus that interface's outside budget before the edge, which is
0.8 ns for the input interfaces and 0.75 ns for ``m_axis``. A reset driven
from a register on ``clk`` meets this if it reaches the pin within about
0.3 ns of its edge. A reset that falls later can let one transfer complete at
the source on that edge, and the block then drops it with everything else that
it holds. ``pready``, ``pslverr``, ``prdata`` and ``irq`` fall within 2.0 ns
of ``presetn``, so ``presetn`` must fall at least 6.0 ns before a ``pclk``
edge for that edge to see them low. The constraints bound each path from the
reset pin to these outputs at 0.3 ns and 2.0 ns.

Port timing
-----------

Budgets are the time left outside the block, in and out. They count from the
mean arrival of the block's clock at its port registers, so the chip's clock
at the far register must arrive with that mean for the budgets to add up.
Drivers are BUFx4_ASAP7_75t_R and loads 5 fF.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Outside budget
   * - Compressed input
     - ``s_axis_*``
     - ``clk``
     - 0.5 ns
   * - Descriptors
     - ``s_desc_*``
     - ``clk``
     - 0.5 ns
   * - Decompressed output
     - ``m_axis_*``
     - ``clk``
     - 0.45 ns
   * - APB
     - ``paddr``, ``psel``, ``penable``, ``pwrite``, ``pwdata``, ``prdata``,
       ``pready``, ``pslverr``, ``irq``
     - ``pclk``
     - 4.0 ns
   * - Test, in mode ``shift``
     - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - ``clk``, ``pclk``
     - 4.0 ns

Every input and output of the ``clk`` domain is registered next to its pin.
The three handshake outputs also pass the reset AND after their register.
The ready outputs of the input interfaces are held to 0.5 ns like their data,
and ``m_axis_tready`` to 0.45 ns. The 0.45 ns on ``m_axis`` assumes that the
DMA engine which takes the output is placed next to the block's south edge.

Host rules
----------

The block checks descriptor fields, but it relies on the host for the
following:

- A record's compressed beats follow its descriptor, in descriptor order, and
  TLAST ends them. ``cmp_len`` does not end a record.
- TKEEP is all ones on every beat but the last of a record. On the last beat
  it is contiguous from byte 0 and may mark 0 to 16 bytes. The block does not
  examine TKEEP on other beats, and it ignores ``s_axis_tid``.
- Tags are unique among records in flight. A tag may be reused once the
  closing beat of its earlier record has been taken on ``m_axis``.
- Output beats of different records interleave, so the receiver sorts them
  by ``m_axis_tid``. Each descriptor, accepted or rejected, gets exactly one
  beat with TLAST, whose TUSER carries the status.
- The block does not check match distances in this revision. The host checks
  each record's checksum.

A rejected descriptor still takes its beats up to TLAST, so the host keeps
sending them.

Interrupt
---------

``irq`` is a level on ``pclk``, high while a set bit of ``ERR_STATUS`` is
enabled in ``IRQ_MASK``. It is cleared by writing 1 to the bit in
``ERR_STATUS``. An interrupt controller on another clock must synchronize it.
After the distance-check ECO, ``ERR_STATUS`` bits 11:8 and ``IRQ_MASK`` bit 8
also drive ``irq``.

Test
----

``test_mode`` and ``scan_en`` must be tied to 0 in functional use. In scan
shift both are 1 and both clocks run at 100 MHz. Every clock gate is open
while ``test_mode`` is high.

.. list-table::
   :header-rows: 1

   * - Chains
     - Through
     - Length (estimate)
   * - 0 to 15
     - Engine e holds chains 4e to 4e + 3
     - About 600
   * - 16 to 18
     - The top's ``clk`` registers
     - About 600
   * - 19
     - The top's ``pclk`` registers
     - About 300

Scan flops are SDFHx1, whose output is inverted, so the polarity at
``scan_out`` follows from the number of flops in the chain. No chain crosses
between the two clocks.

Hand-off views
--------------

The Makefile builds these views of ``lzd_top`` from a clean checkout.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - The block with its four engines merged
   * - LEF
     - Abstract with its pins and obstructions, supply pins on M9
   * - Liberty
     - Timing model at the SS, TT and FF corners, one file for each
   * - Netlist
     - Final Verilog netlist, with the scan chains
   * - SPEF
     - Parasitics at each corner
   * - SDC
     - Constraints for modes ``func`` and ``shift``

Timing through an SRAM rests on the kit's typical-only ``fakeram_256x128``
model with a 10% derate, so every view's figures on those paths are
estimates until a real SRAM model replaces it.

Power and IR
------------

The block's supply pins are on M9. The static drop inside the block is at most
3% of the supply, split into 1% inside an engine and 2% at the top. The chip's
drop up to the block's pins comes on top of that and belongs to the chip's own
budget.

.. list-table:: Full load (estimates)
   :header-rows: 1

   * - Item
     - Power
   * - 36 SRAMs at 3 mW
     - 108 mW
   * - Standard cells at SS
     - About 12 mW
   * - Total
     - About 120 mW, 190 mA at 0.63 V

With clocks running and nothing queued, the standard-cell power is planned at
no more than 15% of full load.

Integrator inputs
-----------------

The integrator must supply or confirm the following:

- The power of each SRAM at full activity. The IR analysis assumes 3 mW,
  because the kit's SRAM model carries no realistic power. A higher figure
  needs a new IR run.
- The DMA engine placed next to the south edge, so that its side of
  ``m_axis`` fits in 0.45 ns.
- A stream source and descriptor source that fit in 0.5 ns.
- A clock tree balanced to the block's insertion delay.
- ``rst_n`` and ``presetn`` timed as given above.
- ``test_mode`` and ``scan_en`` tied low in functional use.
