"""Register groups and SRAMs of one partition, with the clock gate or condition that loads each group"""

from collections import namedtuple

# A group's registers and condition are SystemVerilog names, with fields in braces filled from
# each instance and {port} from the partition's path in the bench. A gated group's condition is
# its clock gate's enable. A group with no condition is clocked in every cycle, and only the
# changes of its value are counted.
Group = namedtuple('Group', 'unit name instances registers condition gate')
Memory = namedtuple('Memory', 'name instances enable write')

BUSES = [{'bus': bus} for bus in range(2)]
BUS_LANES = [{'bus': bus, 'lane': lane} for bus in range(2) for lane in range(10)]
LANES = [{'lane': lane, 'bus': lane // 10} for lane in range(20)]
ENTRIES = [{'entry': entry} for entry in range(16)]
CONFIG = [{'word': word, 'register': register} for word, register in
          enumerate(['spacing_blocks', 'cfg_ref_lane', 'cfg_bin_shift', 'cfg_alarm_low', 'cfg_alarm_high',
                     'cfg_interval'])]
ONE = [{}]

LOCK = '{port}u_lock{bus}.'
STAMPER = '{port}u_stamper.'
SAMPLER = '{port}u_sampler.'
HIST = '{port}u_hist.'
LOGGER = '{port}u_logger.'
REGS = '{port}u_regs.'


def names(prefix, *registers):
    return [prefix + register for register in registers]


def gate(prefix, instance='u_gate'):
    return prefix + instance + '.enable'


GROUPS = [
    # marker lock, both buses
    Group('lock', 'stage 0 lane inputs', BUSES,
          names(LOCK, 'input_block', 'input_tag', 'input_valid', 'input_reset'),
          None, 'ungated, port register'),
    Group('lock', 'stage 1 decode', BUSES,
          names(LOCK, 'decode_valid', 'decode_select', 'decode_bad_tag', 'decode_tag', 'decode_marker',
                'decode_marker_pcs', 'decode_contribution', 'decode_bip3', 'decode_bip7'),
          None, 'ungated, a block in most cycles'),
    Group('lock', 'spacing copy', BUSES, names(LOCK, 'spacing_last'), None, 'ungated, small'),
    Group('lock', 'lane lock state', BUS_LANES,
          names(LOCK + 'g_lane[{lane}].', 'state', 'pcs', 'next_block', 'expected', 'parity', 'invalid'),
          gate(LOCK + 'g_lane[{lane}].'), "the lane's block"),
    Group('lock', 'stage 2 update', BUSES,
          names(LOCK, 'update_valid', 'update_select', 'update_tag', 'update_marker', 'update_bip3', 'update_bip7',
                'update_marker_error', 'update_loss', 'block_index'),
          None, 'ungated, a block in most cycles'),
    Group('lock', 'status outputs', BUSES,
          names(LOCK, 'status_valid', 'status_tag', 'status_marker', 'status_locked', 'status_pcs_lane'),
          None, 'ungated, port register'),
    Group('lock', 'lane error counters', BUS_LANES,
          names(LOCK + 'g_count[{lane}].', 'bip3_count', 'bip7_count', 'marker_count', 'loss_count'),
          gate(LOCK, 'u_count_gate'), "an error of the bus"),
    Group('lock', 'bad tag counter', BUSES, names(LOCK, 'bad_tags'), gate(LOCK, 'u_count_gate'), 'an error of the bus'),

    # stamper
    Group('stamper', 'stamp counter', ONE, names(STAMPER, 'stamp', 'stamp_previous'), None, 'ungated, counts'),
    Group('stamper', 'reference selection', ONE,
          names(STAMPER, 'selected_pcs', 'ref_valid', 'ref_valid_previous', 'ref_lane', 'ref_lost'),
          None, 'ungated, small'),
    Group('stamper', 'reference index copies', ONE,
          names(STAMPER, 'reference_next', 'reference_above', 'reference_below'), None,
          'ungated, no single enable'),
    Group('stamper', 'ring write count', ONE, names(STAMPER, 'ring_writes'), None, 'ungated, small'),
    Group('stamper', 'ring entry valid', ENTRIES, names(STAMPER, 'entry_valid[{entry}]'), None,
          'ungated, one flop'),
    Group('stamper', 'ring entry', ENTRIES, names(STAMPER + 'g_ring[{entry}].', 'stored_index', 'stored_stamp'),
          gate(STAMPER + 'g_ring[{entry}].'), "the entry's write"),
    Group('stamper', 'ring bypass flag', ONE, names(STAMPER, 'bypass_valid'), None, 'ungated, one flop'),
    Group('stamper', 'ring bypass word', ONE, names(STAMPER, 'bypass_index', 'bypass_stamp'),
          gate(STAMPER, 'u_bypass_gate'), 'a reference block'),
    Group('stamper', 'capture lookup', BUSES,
          names(STAMPER, 'lookup_valid[{bus}]', 'lookup_index[{bus}]', 'lookup_stamp[{bus}]', 'lookup_bypass[{bus}]'),
          None, 'ungated, a block in most cycles'),
    Group('stamper', 'visit lookup and sample', ONE,
          names(STAMPER, 'early_address', 'early_index', 'early_stamp', 'early_entry_valid', 'early_entry_index',
                'early_entry_stamp', 'take_skew'),
          gate(STAMPER, 'u_visit_gate'), 'a run and its clear'),
    Group('stamper', 'visit sample flag', ONE, names(STAMPER, 'take_valid'), None, 'ungated, one flop'),
    Group('stamper', 'slot flags', LANES, names(STAMPER, 'slot_full[{lane}]', 'slot_leading[{lane}]'),
          None, 'ungated, two flops'),
    Group('stamper', 'slot block', LANES, names(STAMPER + 'g_slot[{lane}].', 'held_index', 'held_stamp'),
          gate(STAMPER + 'g_slot[{lane}].', 'u_block_gate'), "the lane's block"),
    Group('stamper', 'slot skew', LANES, names(STAMPER + 'g_slot[{lane}].', 'held_skew'),
          gate(STAMPER + 'g_slot[{lane}].', 'u_skew_gate'), "the lane's hit"),
    Group('stamper', 'out-of-span event', LANES, names(STAMPER, 'g_slot[{lane}].span_event'), None,
          'ungated, one flop'),
    Group('stamper', 'out-of-span counter', LANES, names(STAMPER, 'g_slot[{lane}].span_count'),
          gate(STAMPER, 'u_span_gate'), 'an out-of-span event'),
    Group('stamper', 'duplicate flags', ONE, names(STAMPER, 'duplicates'), None, 'ungated, small'),

    # sampler
    Group('sampler', 'visit pointer', ONE, names(SAMPLER, 'visit_lane'), None, 'ungated, small'),
    Group('sampler', 'interval copies', ONE, names(SAMPLER, 'interval_last', 'interval_following'), None,
          'ungated, no single enable'),
    Group('sampler', 'run and interval counters', ONE,
          names(SAMPLER, 'run_cycles', 'interval_position', 'interval_number', 'close_pending'),
          gate(SAMPLER, 'u_run_gate'), 'a run'),
    Group('sampler', 'visit flags', ONE, names(SAMPLER, 'taken_visit', 'taken_lane', 'taken_close'), None,
          'ungated, small'),
    Group('sampler', 'visit stage', ONE,
          names(SAMPLER, 'read_run_min', 'read_run_max', 'read_last', 'read_samples', 'read_int_min', 'read_int_max',
                'read_int_count'),
          gate(SAMPLER, 'u_visit_gate'), 'a visit'),
    Group('sampler', 'update select', ONE, names(SAMPLER, 'update_select'), None, 'ungated, small'),
    Group('sampler', 'update stage', ONE,
          names(SAMPLER, 'update_run_min', 'update_run_max', 'update_last', 'update_samples', 'update_int_min',
                'update_int_max', 'update_int_count', 'update_alarm'),
          gate(SAMPLER, 'u_update_gate'), 'a visit'),
    Group('sampler', 'lane statistics', LANES,
          names(SAMPLER + 'g_lane[{lane}].', 'lane_run_min', 'lane_run_max', 'lane_last', 'lane_samples',
                'lane_int_min', 'lane_int_max', 'lane_int_count', 'lane_alarm'),
          gate(SAMPLER + 'g_lane[{lane}].'), "the lane's update"),
    Group('sampler', 'interval record flag', ONE, names(SAMPLER, 'record_valid'), None, 'ungated, one flop'),
    Group('sampler', 'interval record', ONE, names(SAMPLER, 'record_data'), gate(SAMPLER, 'u_record_gate'),
          'an interval close'),

    # histogram engine
    Group('hist', 'bin shift', ONE, names(HIST, 'bin_shift'), None, 'ungated, small'),
    Group('hist', 'lane base', LANES, names(HIST + 'g_base[{lane}].', 'lane_base', 'lane_base_valid'),
          gate(HIST + 'g_base[{lane}].'), "the lane's first sample"),
    Group('hist', 'pipeline valid flags', ONE,
          names(HIST, 'difference_valid', 'overflow_valid', 'read_valid', 'hold_valid', 'write_valid'),
          None, 'ungated, small'),
    Group('hist', 'difference stage', ONE,
          names(HIST, 'difference_lane', 'difference_bank', 'difference_row', 'difference'),
          gate(HIST, 'u_difference_gate'), 'a sample'),
    Group('hist', 'overflow select', ONE, names(HIST, 'overflow_select'), gate(HIST, 'u_read_gate'), 'a sample'),
    Group('hist', 'overflow counter', LANES, names(HIST, 'g_overflow[{lane}].lane_overflow'),
          gate(HIST + 'g_overflow[{lane}].'), "the lane's overflow"),
    Group('hist', 'read stage', ONE, names(HIST, 'read_lane', 'read_bank', 'read_address', 'read_half'),
          gate(HIST, 'u_read_gate'), 'a sample'),
    Group('hist', 'hold stage', ONE, names(HIST, 'hold_lane', 'hold_bank', 'hold_address', 'hold_half'),
          gate(HIST, 'u_hold_gate'), 'a sample in range'),
    Group('hist', 'write stage', ONE,
          names(HIST, 'write_lane', 'write_bank', 'write_address', 'write_half', 'write_word'),
          gate(HIST, 'u_write_gate'), 'a sample in range'),
    Group('hist', 'software grant', ONE,
          names(HIST, 'granted_bank', 'granted_address', 'granted_half', 'granted_data', 'granted_bypass',
                'bypass_data'),
          gate(HIST, 'u_grant_gate'), 'a software access'),
    Group('hist', 'software read data', ONE, names(HIST, 'access_read_data'), gate(HIST, 'u_answer_gate'),
          'a software read'),
    Group('hist', 'software write merge', ONE,
          names(HIST, 'software_write_bank', 'software_write_address', 'software_write_half', 'software_write_word'),
          gate(HIST, 'u_merge_gate'), 'a software write'),
    Group('hist', 'software flags', ONE,
          names(HIST, 'granted_read', 'granted_write', 'software_write_valid', 'access_read_valid'),
          None, 'ungated, small'),

    # drift logger
    Group('logger', 'pointer, wrap count and record', ONE,
          names(LOGGER, 'write_pointer', 'wrap_count', 'store_index', 'store_data'),
          gate(LOGGER, 'u_record_gate'), 'a record'),
    Group('logger', 'flags', ONE, names(LOGGER, 'store_valid', 'read_pending', 'access_read_valid'), None,
          'ungated, small'),
    Group('logger', 'software read select', ONE, names(LOGGER, 'read_bank', 'read_half'), None, 'ungated, small'),
    Group('logger', 'software read data', ONE, names(LOGGER, 'access_read_data'), gate(LOGGER, 'u_answer_gate'),
          'a software read'),

    # chain stage and registers
    Group('regs', 'port reset', ONE, names(REGS, 'rst'), None, 'ungated, port register'),
    Group('regs', 'request chain', ONE,
          names(REGS, 'req_out_hop', 'req_out_write', 'req_out_addr', 'req_out_wdata', 'req_out_tag'),
          REGS + 'req_in_valid', 'ungated, port register'),
    Group('regs', 'request flags', ONE, names(REGS, 'req_out_valid', 'request_taken'), None,
          'ungated, port register'),
    Group('regs', 'own request', ONE, names(REGS, 'request_write', 'request_address', 'request_data', 'request_tag'),
          REGS + 'req_in_valid', 'ungated, port register'),
    Group('regs', 'address decode', ONE, names(REGS, 'port_space', 'lane_space', 'hist_space', 'drift_space',
                                              'lane_select'),
          None, 'ungated, port register'),
    Group('regs', 'command chain', ONE,
          names(REGS, 'req_out_cmd', 'req_out_wait', 'command_taken', 'command_type', 'command_wait',
                'command_pending', 'command_kind', 'command_count'),
          None, 'ungated, port register'),
    Group('regs', 'run state and clear', ONE,
          names(REGS, 'run_clear_start', 'memory_clearing', 'logger_clearing', 'clear_address', 'run_clearing',
                'run_active', 'activate_pending'),
          None, 'ungated, small'),
    Group('regs', 'configuration', CONFIG, [REGS + '{register}'], gate(REGS + 'g_config[{word}].'),
          "a write of the register's word"),
    Group('regs', 'memory request flags', ONE, names(REGS, 'hist_written', 'hist_pending', 'drift_pending'), None,
          'ungated, small'),
    Group('regs', 'readout flag', ONE, names(REGS, 'select_valid'), None, 'ungated, one flop'),
    Group('regs', 'readout words', ONE,
          names(REGS, 'select_port', 'select_lane', 'select_field', 'port_word', 'lane_status', 'lane_bip3',
                'lane_bip7', 'lane_marker', 'lane_losses', 'lane_run_min', 'lane_run_max', 'lane_last', 'lane_samples',
                'lane_overflow', 'lane_out_of_span', 'lane_base', 'lane_int_min', 'lane_int_max', 'lane_int_count'),
          gate(REGS, 'u_readout_gate'), 'a request'),
    Group('regs', 'response chain', ONE,
          names(REGS, 'rsp_out_valid', 'rsp_out_done', 'rsp_out_alarm', 'rsp_out_tag', 'rsp_out_rdata'),
          None, 'ungated, port register'),
]

MEMORIES = [
    Memory('histogram bank', [{'bank': bank} for bank in range(5)],
           gate(HIST + 'g_bank[{bank}].u_bank.'), HIST + 'g_bank[{bank}].write_enable'),
    Memory('logger bank', [{'bank': bank} for bank in range(2)],
           gate(LOGGER + 'g_bank[{bank}].u_bank.'), LOGGER + 'g_bank[{bank}].write_enable'),
]
