==============================================
009 First whole sign-off run, scan outputs gated
==============================================

The layout of commit be00091 (each scan output behind an AND gate with
scan_mode; RTL and synthesis as at 4d295cd) went through the flow to GDS and
the whole sign-off ran on it with ``-j 4``: 100 minutes, every check
reported, none was left out. Verdict ``SIGNOFF FAIL``, on four checks.

==============  ======  =====================================================
check           result  detail
==============  ======  =====================================================
lock, design    pass
bench           pass    37 of 37; 512 bits a cycle, read latency 9 cycles
                        (8.66 ns)
coverage        pass    lines 97.9%, branches 96.9%
mutants         pass    27 of 30 (90%), control 17 of 20 (85%)
gatesim         pass    24 of 24: every bench on the synthesized and on the
                        final netlist, from four start states
size            pass    82,435 cells synthesized, 24,533 registers
equiv, rtl      pass    functional mode (scan_en, scan_mode at 0); rtl has
                        170 of 76,937 points on random runs, not proved
placement,      pass    utilization 55.3%, 115,295 cells placed
macros, grid
routing         pass    0 router violations, 1,141 mm of wire
drc             pass    0 violations on 115 of 574 windows; 59,233 markers
                        in 14 rules that stock blocks break too
lvs             pass    0 shorts, 0 of 119,720 nets open (metal traced to
                        the cells' pins: the kit has no LVS deck)
power, ir       pass    104.5 mW; static drop 0.99% VDD, 0.96% VSS (limit
                        3%), supplies ideal at the M7 pins
slack           pass    setup func +45.8 / +182.7 / +250.6 ps (SS/TT/FF);
                        hold func +35.3 / +23.2 / +10.1 ps; shift hold
                        +14.2 / +9.8 / +7.8 ps
clocks          pass    port skew at most 10.5 ps (core_clk), 1.8 ps
                        (lanes); clock slew at most 45.5 ps
sdc,            pass    103,830 timed ends; 26 exceptions over 2,158 ends
constrained,
exceptions
antenna         n/a     the kit has no antenna rules
structure       fail    63 lockup latches not listed under [[allow]]
crossings       fail    4,512 crossings with no [[crossing]] entry
electrical      fail    24 scan outputs meet their gate with no buffer
                        between gate and port (slew and load: 0 over)
record          error   runs/signoff.csv has no row for the design
==============  ======  =====================================================

What followed from it:

- The sign-off configuration lists the lockup latches under ``[[allow]]``
  and the crossings under ``[[crossing]]``: two-flop synchronizers for the
  Gray pointers, the overflow flag, the management handshake levels and the
  interrupt; a reset scheme for each reset; held data qualified by those
  synchronizers for the elastic-buffer entries and the management request
  and response fields.
- Each scan output gets a buffer between its gate and its port.
- The project's clock-tree script on this layout, with the sign-off's
  extracted parasitics, measured core_clk insertion 366.6 ps at SS (limit
  350; skew 50.4 ps) at ``u_tracker.g_entry[6].line[2]``, and nine lane
  clocks at 350.3 to 355.5 ps (limit 350; skew at most 8.7 ps). The tree's
  buffers and clock gates were RVT; they now take their LVT twins, and the
  lane trees' delay for shift-mode hold is capped (run 010).
