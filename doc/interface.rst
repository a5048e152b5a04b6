.. ===========================================================================
.. interface.rst   ports, registers and access rules of scd
.. ===========================================================================

==============================
Moundridge-SCD interface
==============================

1. Ports
========

The block ``scd_top`` has the ports in the following table. Every input
is sampled and every output driven on the rising edge of its clock.

========================  =====  =====  ==========  ======  ============================================
Port                      Dir    Width  Clock       Edge    Function
========================  =====  =====  ==========  ======  ============================================
``core_clk``              in     1      -           south   core clock, 1.0625 GHz
``core_rst_n``            in     1      async       south   core reset, active low
``llr_in_data``           in     256    core_clk    west    64 LLRs of one beat, column k in bits 4k+3:4k
``llr_in_valid``          in     1      core_clk    west    a beat is presented
``llr_in_sob``            in     1      core_clk    west    the beat is beat 0 of a block
``dec_out_data``          out    64     core_clk    east    64 decoded bits, column c in bit c
``dec_out_valid``         out    1      core_clk    east    an output beat is driven
``dec_out_sob``           out    1      core_clk    east    the beat is beat 0 of a block
``apb_pclk``              in     1      -           south   APB clock, 100 MHz
``apb_presetn``           in     1      async       south   APB reset, active low
``apb_psel``              in     1      apb_clk     south   APB select
``apb_penable``           in     1      apb_clk     south   APB access phase
``apb_pwrite``            in     1      apb_clk     south   APB write
``apb_paddr``             in     12     apb_clk     south   APB byte address
``apb_pwdata``            in     32     apb_clk     south   APB write data
``apb_prdata``            out    32     apb_clk     south   APB read data
``apb_pready``            out    1      apb_clk     south   APB ready
``apb_pslverr``           out    1      apb_clk     south   APB error
``scan_en``               in     1      -           south   scan shift enable, also the clock gates' test enable
``scan_in``               in     16     shift       south   scan chain inputs
``scan_out``              out    16     shift       south   scan chain outputs
========================  =====  =====  ==========  ======  ============================================

The LLR stream has no backpressure. The output stream follows the input
stream with the timing given in the specification (Moundridge-SCD decoder
slice, section 3.8): an output beat is driven exactly four rising edges
after its input beat was sampled, and the output carries the input's gaps.
While ``core_rst_n`` is low and on the first two rising edges after it
rises, the block accepts no beat and drives ``dec_out_valid`` low.

2. APB registers
================

The APB interface follows the AMBA APB protocol with wait states and error
response. Addresses are byte addresses of 32-bit registers, and
``apb_paddr[1:0]`` is ignored. The registers are listed in the following
table.

=======  ===============  ======  ======  =====  =========================================================
Offset   Name             Access  Domain  Reset  Fields
=======  ===============  ======  ======  =====  =========================================================
0x000    ``CTRL``         RW      APB     0      bit 0 ``ENABLE``: decode blocks that start while it is 1
0x004    ``STATUS``       RO      APB     0      bit 0 ``CORE_READY``: the core is out of reset
0x008    ``FRAMING``      RW1C    core    0      bit 0 ``FRAMING_ERROR``: sticky, write 1 to clear
0x00C    ``CORRECTED``    RO      core    0      corrected-bit counter, 32 bits, wraps
0x010    ``UNCORRECT``    RO      core    0      uncorrectable-codeword counter, 32 bits, wraps
=======  ===============  ======  ======  =====  =========================================================

Unused bits read as zero and ignore writes. A write to a read-only register
is ignored and completes without error, except for a core-domain register
while ``CORE_READY`` is low (section 2.2).

Release 1.1 has the same ports, registers and timing. Its hard engine
applies more decodes (the late pass, specification section 3.6), so
``CORRECTED`` rises faster for the same input, and a flip that a later
decode undoes is counted twice, as in release 1.0. A rate of corrected
bits calibrated against release 1.0 reads higher on release 1.1, the more
so at a high raw bit error rate (specification section 3.9).

2.1 Access timing
-----------------

An access to an APB-domain register completes in its first access cycle
(``apb_pready`` high with ``apb_penable``). A read of ``CTRL`` or
``STATUS`` returns its value in the setup cycle. An access to a core-domain
register is carried into the core by a four-phase request and acknowledge
handshake through two-stage synchronizers, and completes with
``apb_pready`` once the acknowledge is seen. Outside resets, with both
clocks at their rated frequencies, it completes after three or four wait
states. A read returns the value that the core captured when it saw the
request. A write to a core-domain register takes effect in the core cycle
in which the core sees the request.

An access to any address from 0x014 upwards completes in its first access
cycle with ``apb_pslverr`` high and ``apb_prdata`` zero.

2.2 Resets and the APB port
---------------------------

While the APB domain is in reset, ``apb_pready`` is low and no access
completes. An access that is started while ``apb_presetn`` is low, or in the
first cycles after it rises, waits and completes once the APB reset is
released, two rising edges of ``apb_pclk`` after ``apb_presetn`` rises.

While the core is in reset as seen by the APB domain (``STATUS.CORE_READY``
low), an access to a core-domain register completes in its first access
cycle with ``apb_pslverr`` high and ``apb_prdata`` zero, and a write has no
effect. If the core enters reset while such an access waits for its
acknowledge, the access completes with ``apb_pslverr`` high and
``apb_prdata`` zero as soon as the APB domain sees the core reset.
``CORE_READY`` rises two rising edges of ``apb_pclk`` after the core's own
reset synchronizer releases, and falls two edges after ``core_rst_n``
falls. A core reset that ends within those two edges may start an access
that still saw ``CORE_READY`` high. That access waits for the acknowledge,
which the reset has cleared, and completes with ``apb_pslverr`` high as soon
as ``CORE_READY`` falls. A core reset shorter than two ``apb_pclk`` cycles
may never show on ``CORE_READY``, and an access then completes normally
with the value captured when the core saw the request, before or after the
reset. After an APB reset alone, the first access reads ``CORE_READY`` as
the core stands.

2.3 Requests that meet
----------------------

The following table gives the outcome wherever two requests can meet on
one register or resource.

===========================================================  =================================================================
Requests                                                     Outcome
===========================================================  =================================================================
``CTRL.ENABLE`` written while a block is arriving            the enable is sampled in the core at each block's beat 0; a
                                                             block decodes with the value the core sees there. A beat 0
                                                             sampled at the first rising edge of ``core_clk`` after the
                                                             APB edge that completes the write sees the old value, one
                                                             sampled at the second edge either value, and one sampled at
                                                             the third edge or later the new value
read of ``CORRECTED`` while corrections are counted          the value captured in the core cycle in which the request is
                                                             seen; a value captured in core cycle t includes every Chase
                                                             pass handed over in cycle t or before and every hard decode
                                                             applied in cycle t - 2 or before
read of ``CORRECTED`` then ``UNCORRECT``                     two separate captures; the pair is not atomic
write 1 to ``FRAMING_ERROR`` in the cycle a framing error    the set wins, so the bit stays 1
is detected
Chase and hard corrections counted in the same core cycle    both are added
core reset during a core-domain access                       the access completes with ``apb_pslverr`` (section 2.2)
APB reset during a core-domain access                        the access is abandoned; the core finishes its half of the
                                                             handshake and the next access waits for it
===========================================================  =================================================================
