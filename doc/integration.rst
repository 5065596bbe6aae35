Integration notes
=================

``chondrite_ofe`` is one flat hard block. It has two asynchronous clock
domains, one supply pair and no level above M7. This note lists what the
SoC must provide and what it can rely on. Port behaviour is defined in the
interface specification.

Clocks and resets
-----------------

=============  ===========  ==================================================
signal         source       requirement
=============  ===========  ==================================================
``clk``        SoC          1.0 GHz in operation, 10 ns tester clock in shift
``hclk``       fabric       400 MHz, asynchronous to ``clk``; 10 ns in shift
``rst_n``      reset        asynchronous, low for at least 16 ``clk`` cycles
               controller
``hresetn``    fabric       released on an ``hclk`` edge, low for at least
                            4 ``hclk`` cycles
=============  ===========  ==================================================

Both resets may be pulsed alone or together, at any time, with traffic
running. After a core reset the gather unit may resume with any stream,
because the first accepted pixel sets the rotation. Pixels whose flow words
were not taken by the third ``clk`` edge after ``rst_n`` is sampled low are
lost, and the gather unit must send them again if it needs them.

Timing budgets at the block's pins
----------------------------------

Budgets count from the mean clock arrival at the block's registers.

=============================================  ========  =========
interface                                      input     output
=============================================  ========  =========
candidate bus (``cand_valid``, ``cand_data``)  650 ps
``cand_ready``                                           650 ps
flow output (``flow_valid``, ``flow_data``)              450 ps
``flow_ready``                                 450 ps
AHB-Lite and ``irq`` (``hclk``)                1.0 ns    1.0 ns
scan ports (shift, 10 ns)                      3.0 ns    3.0 ns
=============================================  ========  =========

Every input is assumed driven by ``BUFx4_ASAP7_75t_R`` and every output
loaded with 10 fF. Each port except the two clocks has a ``BUFx4f`` of its
own next to its pin, which may be resized by repair. ``cand_ready``,
``flow_valid``, ``flow_data``, ``hreadyout`` and ``irq`` come from flops
through that buffer alone.

Test
----

In functional operation the SoC ties ``test_mode``, ``scan_en`` and
``scan_in`` to 0, and ``scan_out`` is then 0. In scan test ``test_mode`` is
high, the core reset synchronizer is bypassed so that ``rst_n`` controls the
core domain directly, and 16 chains shift at 10 ns: chains 0 to 14 on
``clk`` and chain 15 on ``hclk``. The chains invert, because ``SDFHx1`` has
only a QN output. The two flops of the core reset synchronizer are not on a
chain.

Pins and floorplan
------------------

The candidate bus and ``cand_ready``, ``clk`` and ``rst_n`` sit on the south
edge, candidate k's pins below its cost unit. The flow output, AHB-Lite,
``irq``, ``hclk`` and ``hresetn`` sit on the north edge. Scan inputs are on
the west edge and scan outputs on the east. Long edges use M3 and M5, short
edges M4 and M6. The block uses no metal above M7, so the SoC may route over
it on the layers that its own stack has.

Power
-----

VDD and VSS straps on M7 are the block's supply pins. The block's share of
the SoC's static IR budget is 3% per rail. For IR analysis each
``fakeram_256x128`` counts 3.0 mW and each ``fakeram_256x64`` 2.0 mW.

Hand-off views
--------------

``make views`` writes them to ``build/flow/views/``:

==============================  ===============================================
file                            contents
==============================  ===============================================
``chondrite_ofe.gds``           layout, SRAMs as the kit's black boxes
``chondrite_ofe.lef``           abstract, M7 on top
``chondrite_ofe_ss.lib``        timing model at SS, TT and FF (``_tt``, ``_ff``)
``chondrite_ofe.v``             netlist without fill and taps
``chondrite_ofe.spef``          extracted parasitics (the kit has one rule set)
``func.sdc``, ``shift.sdc``     the block's constraints
==============================  ===============================================

Each timing model is written in a session with its own corner alone, and
from constraints without the input driving cell, which the model would
otherwise count into every arc.
