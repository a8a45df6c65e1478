Choice of the engine count
==========================

Runs ``size_e4``, ``size_e5`` and ``size_e8``.

The plan sets ``ENGINES`` once, after the first synthesis, to the value whose placed cell count comes
nearest 108,000. The first full synthesis at 8 engines gave 162,518 cells, so the flow was run through
placement at 4, 5 and 8 engines on the same RTL, each with its own pin-order file. Placement adds about
19% to the synthesized count (repair buffers, the scan enable tree and tie cells).

.. code-block:: text

   e4  cells 89960   registers 11363
   e5  cells 109275
   e8  cells 165933  registers 19329
   e4  COMPONENTS 105864 ;   (10 macros)
   e5  COMPONENTS 127859 ;   (11 macros)
   e8  COMPONENTS 192191 ;   (14 macros)

=========  ==================  =============  ===========================  ==============
Engines    Synthesized cells   Placed cells   WNS after setup repair (ns)  SRAMs
=========  ==================  =============  ===========================  ==============
4          89,960              105,854        +0.461                       10
5          109,275             127,848        +0.492                       11
8          165,933             192,177        +0.577                       14
=========  ==================  =============  ===========================  ==============

Four engines come nearest, 2,146 cells under the planned size. Eight would need 192,177 placed cells,
which is beyond what one sign-off run fits at 130 nm on this machine. The estimate of 108,000 cells at
8 engines left out the lane and reply crossbars, the interleaved payload store and the host's
registers, which take about 67,500 cells at 8 engines against 10,700 for one engine. No function was
removed and nothing was added to reach the size.

The timing figures are from placement on ideal clocks with the long-life derate, before the single-tier
floorplan (see the floorplan record).
