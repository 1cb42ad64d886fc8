r33: release 2.0, placement without trial repairs, stopped at global route
==========================================================================

``make all`` at commit ``9e3667e``: placement at a density of 0.65, keeping
the timing weights of timing-driven placement but none of its trial repairs
(``GPL_KEEP_OVERFLOW = 0``), and the stock power recovery after global
routing (``RECOVER_POWER = 100``).

- Global routing exceeded the adjusted capacity on 496 gcell edges by 579
  tracks, in the middle of the core and along the south pins, with no edge
  short of tracks: 3.568 m of wire.
- The stock recovery step stopped the stage: it reports power before it
  starts, and with both corners loaded the report asks which one::

      [ERROR STA-0103] there are several scenes: name one with -scene.
      Error: global_route.tcl, 121 STA-0103

The next run (r34) called ``repair_timing -recover_power`` from a hook of
its own instead.
