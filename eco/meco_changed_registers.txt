# Registers changed by the metal-only change (drop counters cleared on read)
#
# Written by hand from eco/meco_rtl.patch, in the form of
# eco/changed_registers.txt: a register name as the netlist has it, without
# the "$_DFF..." suffix, then the kind and the reason. The patch adds no
# register and changes the next state of the drop counters alone: the clear
# is a new select at their D inputs, made from the configuration unit's
# request registers. Every other signal that the patch adds (drop_clear)
# ends at those counters. make meco-patch compares every register's next
# state between the faster grade's routed netlist and the patched synthesis
# under random states and fails on a changed register that is not listed.

u_engine.u_accumulator.drop_count[*]    data    a read status of counter 12 + bank clears drop_count[bank] to the drops of its cycle
