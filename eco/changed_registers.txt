# Registers changed by the late change
#
# Written by hand from eco/rtl.patch. A register is listed when the patch adds
# it or changes its next state as a function of register outputs and ports,
# also where the change reaches it only through a changed signal. No argument
# from reachable states is used. A signal that the patch touches but whose
# function stays the same is not followed (noted below).
#
# Each line holds a register name as the netlist has it, without the
# "$_DFF..." suffix ([*] stands for any index and [a:b] for a range), then
# the kind and the reason:
#   data    the logic at the register's D pin changes
#   enable  only the enable of its clock gate changes
#   new     the register is added
#
# Nothing writes the list for you. Write it again by hand whenever
# eco/rtl.patch changes, following every changed or new signal of the patch
# to the registers it reaches without passing another register, and check
# each reason against the patch. make eco-cone-check fails on a pattern that
# matches no register. A register-by-register equivalence check of the frozen
# and the patched synthesis, with the new registers cut free, found exactly
# the data registers below and the five clock gates of the enable registers
# differing (235 points).

# Configuration: fields_ok tests counter numbers below 16, not up to 11, so
# packet_accept and drop change
u_config.decided_q[*]                          data    set by packet_last & packet_accept
u_config.held_q[*]                             data    counts down on drop = packet_last & !packet_accept
u_config.event_q[7][0]                         data    status event 7 is drop
u_config.value_q[0:15]                         data    takes status_read, whose multiplexer grows to 16 inputs with drop_count as 12 to 15

# The entry clock gates of the configuration queue open on packet_first,
# when packet_clean, and with it packet_accept, is low, so their enables
# keep their function. The same holds for mask_load, which needs operation
# 6, where fields_ok is 1 before and after.

# Ingress 0: packet_accept becomes packet_kind, the queue head's kind
# (hdr0_kind) while its packet waits for the decision
u_ingress0.queue_kind_q[*][*]                  data    written with packet_kind when the packet is decided
u_ingress0.head_q[*]                           data    pop takes hdr0_pop, which the banks' arbitration (lose0) derives from hdr0_kind
u_ingress0.count_q[*]                          data    pop takes hdr0_pop
u_ingress0.missing_stage_q[0]                  data    takes hdr0_pop, the pop of a header that left without its slot
u_ingress0.parked_queued_q                     data    cleared on the pop of the parked header, which takes hdr0_pop

# Ingress 0's push takes hdr0_pop only with an empty queue, whose head kind
# doesn't change, so its tail and queue fields keep their function.

# Ingress 1: hdr1_pop takes lose1, and lose1 takes port 0's bank request
u_ingress1.head_q[*]                           data    pop takes hdr1_pop
u_ingress1.count_q[*]                          data    push and pop take hdr1_pop
u_ingress1.tail_q[*]                           data    push takes hdr1_pop in a bypass
u_ingress1.queue_pending_q[*]                  data    written on push
u_ingress1.queue_kind_q[*][*]                  data    written on push
u_ingress1.queue_window_q[*][*]                data    written on push
u_ingress1.queue_tag_q[*][*]                   data    written on push
u_ingress1.queue_slot_q[*][*]                  data    written on push
u_ingress1.queue_missing_q[*]                  data    written on push
u_ingress1.missing_stage_q[0]                  data    takes hdr1_pop, the pop of a header that left without its slot
u_ingress1.parked_queued_q                     data    set on push and cleared on the pop of the parked header

# Credit engine: head0_bank_config and port 0's fixed_accept take
# hdr0_kind == KIND_CONFIG, so the bank requests, hdr0_pop and hdr1_pop change
u_engine.cfg_a_valid                           data    hdr0_pop & head0_bank_config
u_engine.cfg_a_context                         enable  u_gate_cfg_a opens on hdr0_pop & head0_bank_config
u_engine.cfg_a_credit                          enable  u_gate_cfg_a
u_engine.cfg_a_mode[*]                         enable  u_gate_cfg_a
u_engine.cfg_a_size[*]                         enable  u_gate_cfg_a
u_engine.cfg_a_count[*]                        enable  u_gate_cfg_a
u_engine.cfg_a_tail[*]                         enable  u_gate_cfg_a
u_engine.u_port0.a_valid                       data    take = hdr0_pop
u_engine.u_port0.a_kind[*]                     data    kind = hdr0_kind
u_engine.u_port0.a_fixed_accept                data    fixed_accept = hdr0_kind == KIND_CONFIG
u_engine.u_port0.a_select[*]                   data    bank_select = head0_select, from head0_bank_config
u_engine.u_port0.a_window[*]                   enable  u_gate_a opens on take = hdr0_pop
u_engine.u_port0.a_tag[*]                      enable  u_gate_a
u_engine.u_port0.a_slot[*]                     enable  u_gate_a
u_engine.u_port1.a_valid                       data    take = hdr1_pop
u_engine.u_port1.a_kind[*]                     enable  u_gate_a opens on take = hdr1_pop
u_engine.u_port1.a_fixed_accept                enable  u_gate_a
u_engine.u_port1.a_select[*]                   enable  u_gate_a
u_engine.u_port1.a_window[*]                   enable  u_gate_a
u_engine.u_port1.a_tag[*]                      enable  u_gate_a
u_engine.u_port1.a_slot[*]                     enable  u_gate_a
u_engine.banks[*].u_bank.turn                  data    turn ^ conflict, and conflict takes request0 = head0_select
u_engine.banks[*].u_bank.a_valid               data    grant0 | grant1 | drain_found
u_engine.banks[*].u_bank.a_config              data    grant0 & ~request0_paste
u_engine.banks[*].u_bank.a_paste1              data    grant1, which lose1 decides
u_engine.banks[*].u_bank.a_entry[*]            data    chosen by grant0 and grant1

# A bank's a_paste0 is grant0 & request0_paste, and a paste head's kind
# doesn't change, so it keeps its function.

# Return accumulator: read_valid also needs the window's enable, and the
# drops are counted
u_engine.u_accumulator.add_valid[*]            data    read_valid
u_engine.u_accumulator.add_same                data    read_valid of both ports
u_engine.u_accumulator.read_stage[*].window[*] enable  u_gate_add opens on read_valid
u_engine.u_accumulator.read_stage[*].count[*]  enable  u_gate_add
u_engine.u_accumulator.read_stage[*].base[*]   enable  u_gate_add
u_engine.u_accumulator.drop_event[*]           new     drops of each bank in the cycle, from drop_hit
u_engine.u_accumulator.drop_count[*]           new     counts drop_event, saturating at 65,535
