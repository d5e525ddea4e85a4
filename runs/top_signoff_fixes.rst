==========================================
Top: misses of the first sign-off runs
==========================================

The routed top was run through sign-off twice before its whole run with
``--record``: once without the function checks (bench, coverage, mutants and
gate simulation), and once whole, stopped after its IR drop check. Each miss
led to one change, and the layout was rebuilt from the stage that changed.

.. list-table::
   :header-rows: 1

   * - Miss
     - Report lines
     - Cause
     - Fix
   * - Port buffers
     - ``fail port_buffers: 64 ports meet logic with no buffer or pad
       between: scan_out[0], scan_out[10] ...``
     - The partitions' chains reach ``scan_out[63:0]`` through AND gates with
       ``scan_mode``. Under the functional constraints these outputs are
       constant, and ``buffer_ports`` leaves constant outputs out.
     - The floorplan buffers every output whose driver is no buffer, and
       marks those 64 cells so that no repair takes them out.
   * - Slew
     - ``fail slew/func/SS: 6 pins over; worst _35577_/B 0.3226 ns (at most
       0.32)``, then 25 pins at up to 0.3496 ns with 5% kept in hand
     - A rebuffered net with 40 loads read under the limit on the global
       routes and up to 9% over it in sign-off's extraction.
     - The top's repair keeps 10% of each slew limit, on the global routes
       and again on the extracted routes.
   * - Hold
     - ``fail hold/func/SS: -0.001134 ns (at least 0), sret_data[485] to
       u_line_buffer.return_data[485]$_DFF_P_/D``
     - The sector return ports' hold paths lost up to 15 ps between the
       global routes and the extracted detailed routes. Keeping 20 ps on the
       global routes still left 1.7 ps at the fast corner.
     - The top repairs hold once more on its extracted routes, keeping 10 ps.
   * - IR drop
     - ``fail drop/VDD: 7.8997 % (at most 2.5), 55.3 mV at
       u_line_buffer.g_macro[6].u_sram.u_macro``, with 74.4 mW in all
     - The partitions drew no power, since their timing view carries none,
       and M8 ran every 50 um, so 50 um lengths of M7 fed the band.
     - Each partition draws the 67.97 mW of its own sign-off run, and M8 runs
       2 um wide every 6 um. With 347 mW in all the drop was 4.24% on VDD,
       worst again at the line buffer's SRAMs. That miss stays open.

Before and after, at the top's own final report:

.. list-table::
   :header-rows: 1

   * - Layout
     - Setup (slow)
     - Hold (fast)
     - ``clk`` skew
     - Cells
   * - First routed top, partitions on the old grid
     - +34.2 ps
     - +7.5 ps
     - 45.3 ps
     - 56,828
   * - M8 every 6 um, partition clock pins balanced
     - +35.1 ps
     - +2.7 ps
     - 65.4 ps
     - 58,350
   * - Repair on the extracted routes
     - +46.5 ps
     - +9.9 ps
     - 65.4 ps
     - 59,833
   * - Output port buffers
     - +32.0 ps
     - +13.0 ps
     - 67.3 ps
     - 58,201

The line buffer's SRAMs draw 7.5 mW each in sign-off's power run, their
Liberty's own power with the 1.6 mW of the specification added, and feed it
through their M4 rails and the one or two M5 straps that cross each macro, as
the partition's SRAMs did before their straps were added. The same cure, short
straps over each macro joined to the M6 straps above, is the next step. Neither
level's run is fed yet at the points that the plan names (the top's bump pads,
the partition's M6 crossings). Both are fed over their whole supply pins.
