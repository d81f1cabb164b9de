Static drop at SS and FF on release 1.0 (run ir-corners-f7)
===========================================================

The project's static-drop analysis (``flow/scripts/power_ir.tcl`` with ``scripts/ir_report.py``) had
run only at TT. ``make -o final ir-corners FLOW_THREADS=4`` at commit af86203 ran it at SS and FF
on freeze-7's final database and SPEF. The run used a worktree whose build folder held a copy of
freeze-7's results and the activity of its workload run on the final netlist. Each corner had its
own Liberty and nominal supply, with the same activity and 1.5 mW for each register-file macro,
fed over the M9 pins as at TT. It took 5 minutes::

    SS, 0.63 V: power 78.60 mW in all (report_power)
      VDD: worst drop 13.10 mV, 2.09% of the supply, within 3.0%, at 39.60 mW
      VSS: worst drop 17.80 mV, 2.83% of the supply, within 3.0%, at 39.60 mW
    FF, 0.77 V: power 90.20 mW in all (report_power)
      VDD: worst drop 10.90 mV, 1.41% of the supply, within 3.0%, at 51.20 mW
      VSS: worst drop 15.10 mV, 1.96% of the supply, within 3.0%, at 51.20 mW

The first figure of each corner is ``report_power`` with the macros at their own Liberty power.
The drop analysis replaces that with 1.5 mW a macro, which gives the second figure.

With TT's 1.69% and 2.31% (freeze-7's drop check), the worst is VSS at SS, 2.83%, within the 3%
that sign-off judges at TT. At SS the lower supply draws more current (62.9 mA against 60.3 mA at
TT), and 3% of it is less. The current per rail for one copy is 66.5 mA at FF.

Not done: sign-off's ir check runs at TT only, so these figures are the project's own. The
activity is the TT workload's, and the macros' 1.5 mW is the specification's figure at every
corner. Current density was not checked, since the kit's technology LEF gives no limits.
