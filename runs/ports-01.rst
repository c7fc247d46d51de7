ports-01: port slacks from each port's own paths
================================================

The integration notes gave each interface the worst of sign-off's endpoint slacks whose worst path starts at
one of its inputs or ends at one of its outputs. An input path into an endpoint whose worst path starts at a
register is not seen that way, however little it keeps. ``make port-slacks`` now times the paths of each
port itself: the worst setup and hold path from every input and to every output in ``func``, one corner in
each session, on the routed layout with its SPEF of that corner and the constraints read as sign-off reads
them (clocks propagated, on-chip variation, SPEF read again after the constraints). The target fails where
a port has no path, unless it is held constant, unread or exempt from hold by the constraints, and where a
report is missing or a line of it cannot be read.

r2b-ports
---------

The run timed the 498 signal ports of r2b as ``make finish handoff`` rebuilt it for r2b-slack (release
2.0's sources, 8 threads, the flow's figures equal to r2b's), with ``handoff/ibc_search_slow.spef`` at SS
and ``ibc_search_fast.spef`` at FF. It passed in 6 min 46 s, with two sessions of 4 threads::

  setup at SS: 498 ports, parasitics build/ibc_search/handoff/ibc_search_slow.spef
  hold at FF: 498 ports, parasitics build/ibc_search/handoff/ibc_search_fast.spef
  east_in              +33.5  east_ready           u_result_queue.east_data[50]$_DFFE_PP_/D           +45.3  east_ready           u_result_queue.spare_data[13]$_DFFE_PP_/D
  reg_in             +1609.4  reg_addr[12]         u_register_file.reg_rdata[10]$_SDFF_PP0_/D         +23.2  reg_wdata[23]        u_register_file.default0[7]$_SDFFE_PP0P_/D
  port_slacks: every port has its own paths, and none misses

The same sessions were run once more with ``PORT_PARASITICS`` set to sign-off's own extraction of that
layout (``build/signoff/r2b_slack/parasitics/SS.spef`` and ``FF.spef``). At SS they gave sign-off's figures
(``east_ready`` +35.3 ps into ``u_result_queue.east_data[4]``, ``reg_addr[12]`` +1624.4 ps, as in
``timing/func/SS/setup.rpt`` of r2b-slack). Setup at SS, worst of each group:

=====================  =================  ====================  ==============
Ports                  Endpoint measure   Own paths, sign-off   Own paths,
                       (r2b-release)      extraction            delivered SPEF
                                                                (r2b-ports)
=====================  =================  ====================  ==============
West inputs            +119.8 ps          +119.8 ps             +114.7 ps
West output            +371.2 ps          +371.2 ps             +368.3 ps
North pixel inputs     +96.7 ps           +96.7 ps              +93.1 ps
North pixel output     +248.7 ps          +248.7 ps             +242.9 ps
North command inputs   +87.9 ps           +87.9 ps              +85.1 ps
North command output   +257.9 ps          +257.9 ps             +253.5 ps
East input             +35.3 ps           +35.3 ps              +33.5 ps
East outputs           +167.2 ps          +167.2 ps             +168.2 ps
Register port inputs   +1624.4 ps         +1624.4 ps            +1609.4 ps
Register port outputs  +1866.4 ps         +1866.4 ps            +1858.7 ps
Sensor code            +9061.0 ps         +9061.0 ps            +9053.5 ps
Test inputs            +100.9 ps          +100.9 ps             +98.9 ps
=====================  =================  ====================  ==============

On r2b the endpoint measure hid nothing at the level of a group, since every group's worst own path is also
the worst path of its endpoint. Hold at FF on sign-off's extraction also equals the notes' former hold
figures in every group. The notes now give the figures on the delivered SPEF, since a top level times the
block with those files. Port by port, the delivered SPEF gives from 26.3 ps less to 4.4 ps more setup slack
at SS than sign-off's extraction, and from 3.4 ps less to 9.8 ps more hold slack at FF. The largest gaps are
on the register port's outputs (``reg_rdata[14]``). The kit has one set of extraction rules, so the gap is
the layout tool's extraction against sign-off's, not a corner.

``make port-slacks-bad`` planted four faults, and each failed::

  port_slacks: FAIL east_ready has no setup path at SS
  port_slacks: unreadable line in build/ibc_search/reports/ports/bad/cut_line/ports_FF.txt: port hold reg_out reg_rdata[8] output 59.7
  port_slacks: no report build/ibc_search/reports/ports/bad/no_report/ports_FF.txt
  port_slacks: no parasitics in build/ibc_search/reports/ports/bad/missing.spef

Not run
-------

``shift`` and TT were not timed by the script, nor the bus allowance files. The first session found 1,644
drivers without parasitics in each SPEF read, all of them open outputs of spare cells and unused carry
outputs, so the script counts only drivers with a load. Release 2.1's layout had no hand-off set yet, so
``make port-slacks OUT=build/ibc_search_eco21`` was not run.
