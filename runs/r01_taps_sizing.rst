r01: first synthesis and the choice of TAPS
===========================================

The specification estimates 37,000 instances with seven SRAMs and leaves the
equalizer size to trial synthesis, with ``TAPS`` between 4 and 8. We
synthesized the whole design at the slow corner with every register kept, once
at 8 and once at 4 (``make synth TAPS=8``, ``make synth TAPS=4``).

.. list-table::
   :header-rows: 1

   * - TAPS
     - cells
     - flops
     - logic area (um2)
     - estimated slack at 11.111 ns
     - clk_core flops behind the gates
   * - 8
     - 49,824
     - 8,651
     - 491,926
     - +0.06 ns
     - 89.8%
   * - 4
     - 38,704
     - 7,285
     - 392,520
     - +0.13 ns
     - 86.0%

Each ``cmac`` is about 4,200 cells, mostly its eight 16x8 partial products and
their pipeline registers, so the second unit of each channel at ``TAPS`` 5 to 8
costs about 5,000 cells with its delay line and bank multiplexing. ``TAPS`` from 5
to 7 keeps the second unit and lands near the 8-tap figure. ``TAPS = 4`` comes
nearest the estimate and is the design's value from commit ``5acbdd5``.

At ``TAPS = 4`` the channel has two direct and two conjugate taps, and its single
unit reads both banks as one store of 128 sets. The gated share falls to 86.0%,
since the register port's set marks double to 128 a channel on the ungated
branch, and it still meets the 85% target.

Not checked here: placed timing, which r03 gives.
