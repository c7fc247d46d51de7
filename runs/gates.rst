Gates of the flow
=================

The flow stops at four faults before and after global placement: a query in the constraints that
matches nothing (each name or pattern of ``get_ports``, ``get_pins``, ``get_cells``, ``get_nets``,
``get_clocks`` and ``get_lib_cells`` is looked up on its own while the SDC is read), an endpoint
that ``check_setup`` reports as unconstrained, a macro that is not fixed, is turned other than R0
or MY, lies off the site grid or stands nearer than 6 um to a macro or a core edge without being
flush with it, and a supply pin that is open or a supply net that ``check_power_grid`` finds cut.

``make check-gates`` plants one fault of each kind in the placed database and expects every gate to
stop it. Its run on place-07::

  PASS  constraint_query stops the flow: Error: planted.sdc, 35 get_ports west_dat[*] matches nothing
  PASS  unconstrained_endpoint stops the flow: check_setup reports 4 lines
  PASS  macro_placement stops the flow: macro u_reference_store.u_ref_bank\[0\].u_sram.u_macro is off the placement grid
  PASS  supply_pin stops the flow: 1 supply pins are unconnected
  check_gates: every gate stopped its planted fault

The first version of the query gate only failed on a query that found nothing at all, so a list
with one misspelt port passed; it was seen to let ``west_dat[*]`` through and now checks each name.

``make check-floorplan-bad`` plants one fault for each floorplan target in a copy of the placed
DEF and of the floorplan's figures: a starting utilization of 40%, bank 0 turned to R180, a cell in
the gap between the west bank columns, a West pin on the north edge, the AVDD pin on M8, a signal
pin on M8, the blockage of reserved M7 track 0 left out, the sensor moved 40 um east and one scan
flop's SI cut off. The target passes only if the floorplan check fails and names each of these. On
place-09 it did::

  FAIL  utilization            starting 40.0% against 46%, core 53762 um2
  FAIL  macro_orientation      u_reference_store.u_ref_bank\[0\].u_sram.u_macro R180
  FAIL  keep_outs              1 cells, such as _5303_ in a narrow gap
  FAIL  pin_sides              1 ports, such as west_data[0] on north, not west
  FAIL  supply_pins            AVDD pin on M8
  FAIL  routing_layers         signals above M7: west_data[1]
  FAIL  reserved_tracks        1451 reserved tracks, 1 not blocked, 0 under a supply shape or pin
  FAIL  sensor_centroid        39.8 um from the centroid of 8316 cells (at most 20)
  FAIL  scan_chains            chain 0 does not reach scan_out[0]

The moved sensor also fails the spacing, halo and supply checks. The first planted scan fault, a
scan_out port cut from its net in the NETS section, was not seen, because the DEF's PINS section
joins the port to the net again; the fault now cuts a scan input instead. The aspect ratio is the
one check of the floorplan that no planted fault exercises yet.
