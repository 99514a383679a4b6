"""Register groups and SRAMs of one partition, with the condition that loads each group"""

from collections import namedtuple

# A group's registers and condition are SystemVerilog names, with fields in braces filled from
# each instance and {port} from the partition's path in the bench. A group with no condition
# loads in every cycle, and only the changes of its value are counted.
Group = namedtuple('Group', 'unit name instances registers condition gate')
Memory = namedtuple('Memory', 'name instances enable write')

BUSES = [{'bus': bus} for bus in range(2)]
BUS_LANES = [{'bus': bus, 'lane': lane} for bus in range(2) for lane in range(10)]
LANES = [{'lane': lane, 'bus': lane // 10, 'low': 16 * lane, 'high': 16 * lane + 15,
          'word_low': 32 * lane, 'word_high': 32 * lane + 31} for lane in range(20)]
ENTRIES = [{'entry': entry} for entry in range(16)]
ONE = [{}]

LOCK = '{port}u_lock{bus}.'
STAMPER = '{port}u_stamper.'
SAMPLER = '{port}u_sampler.'
HIST = '{port}u_hist.'
LOGGER = '{port}u_logger.'
REGS = '{port}u_regs.'


def names(prefix, *registers):
    return [prefix + register for register in registers]


GROUPS = [
    # marker lock, both buses
    Group('lock', 'stage 0 lane inputs', BUSES,
          names(LOCK, 'input_block', 'input_tag', 'input_valid', 'input_reset'),
          None, 'port register, ungated'),
    Group('lock', 'stage 1 decode', BUSES,
          names(LOCK, 'decode_valid', 'decode_select', 'decode_bad_tag', 'decode_tag', 'decode_marker',
                'decode_marker_pcs', 'decode_contribution', 'decode_bip3', 'decode_bip7'),
          None, 'none, a block in most cycles'),
    Group('lock', 'spacing copy', BUSES, names(LOCK, 'spacing_last'), None, 'none, small'),
    Group('lock', 'lane lock state', BUS_LANES,
          names(LOCK, 'lane_state[{lane}]', 'lane_pcs[{lane}]', 'lane_next[{lane}]', 'lane_expected[{lane}]',
                'lane_parity[{lane}]', 'lane_invalid[{lane}]'),
          LOCK + 'rst || ' + LOCK + 'decode_select[{lane}]', "the lane's block"),
    Group('lock', 'stage 2 update', BUSES,
          names(LOCK, 'update_valid', 'update_select', 'update_tag', 'update_marker', 'update_bip3', 'update_bip7',
                'update_marker_error', 'update_loss', 'block_index'),
          None, 'none, a block in most cycles'),
    Group('lock', 'status outputs', BUSES,
          names(LOCK, 'status_valid', 'status_tag', 'status_marker', 'status_locked', 'status_pcs_lane'),
          None, 'port register, ungated'),
    Group('lock', 'lane error counters', BUS_LANES,
          names(LOCK, 'g_count[{lane}].bip3_count', 'g_count[{lane}].bip7_count', 'g_count[{lane}].marker_count',
                'g_count[{lane}].loss_count'),
          LOCK + 'rst || ' + LOCK + 'run_clear_start || ' + LOCK + 'update_select[{lane}]', "the lane's error"),
    Group('lock', 'bad tag counter', BUSES, names(LOCK, 'bad_tags'),
          LOCK + 'rst || ' + LOCK + 'run_clear_start || (' + LOCK + 'decode_bad_tag && ' + LOCK
          + "bad_tags != 16'hFFFF)", 'a bad tag'),

    # stamper
    Group('stamper', 'stamp counter', ONE, names(STAMPER, 'stamp', 'stamp_previous'), None, 'none, counts'),
    Group('stamper', 'reference selection', ONE,
          names(STAMPER, 'selected_pcs', 'ref_valid', 'ref_valid_previous', 'ref_lane', 'ref_lost'),
          None, 'none, small'),
    Group('stamper', 'reference index copies', ONE,
          names(STAMPER, 'reference_next', 'reference_above', 'reference_below'), None, 'none, on the lookup path'),
    Group('stamper', 'ring write count', ONE, names(STAMPER, 'ring_writes'),
          STAMPER + 'rst || ' + STAMPER + 'ring_empty || (' + STAMPER + 'ring_write && !' + STAMPER + 'ring_wrapped)',
          'none, small'),
    Group('stamper', 'ring entry valid', ENTRIES, names(STAMPER, 'entry_valid[{entry}]'),
          STAMPER + 'rst || ' + STAMPER + 'ring_empty || ' + STAMPER + 'g_ring[{entry}].entry_write', 'none, one flop'),
    Group('stamper', 'ring entry', ENTRIES, names(STAMPER, 'entry_index[{entry}]', 'entry_stamp[{entry}]'),
          STAMPER + 'g_ring[{entry}].entry_write', "the entry's write"),
    Group('stamper', 'ring bypass', ONE, names(STAMPER, 'bypass_valid', 'bypass_index', 'bypass_stamp'),
          None, 'none, small'),
    Group('stamper', 'capture lookup', BUSES,
          names(STAMPER, 'lookup_valid[{bus}]', 'lookup_index[{bus}]', 'lookup_stamp[{bus}]', 'lookup_bypass[{bus}]'),
          None, 'none, a block in most cycles'),
    Group('stamper', 'visit lookup', ONE,
          names(STAMPER, 'early_address', 'early_index', 'early_stamp', 'early_entry_valid', 'early_entry_index',
                'early_entry_stamp'),
          None, 'none, a visit in every cycle'),
    Group('stamper', 'visit sample', ONE, names(STAMPER, 'take_valid', 'take_skew'), None,
          'none, a visit in every cycle'),
    Group('stamper', 'slot flags', LANES, names(STAMPER, 'slot_full[{lane}]', 'slot_leading[{lane}]'),
          None, 'none, two flops'),
    Group('stamper', 'slot block', LANES, names(STAMPER, 'slot_index[{lane}]', 'slot_stamp[{lane}]'),
          STAMPER + 'g_slot[{lane}].open_block', "the lane's block"),
    Group('stamper', 'slot skew', LANES, names(STAMPER, 'slot_skew[{lane}]'),
          STAMPER + 'g_slot[{lane}].reference_block || (' + STAMPER + 'g_slot[{lane}].open_block && ' + STAMPER
          + 'lookup_hit[{bus}])', "the lane's hit"),
    Group('stamper', 'out-of-span event', LANES, names(STAMPER, 'g_slot[{lane}].span_event'), None, 'none, one flop'),
    Group('stamper', 'out-of-span counter', LANES, names(STAMPER, 'g_slot[{lane}].span_count'),
          STAMPER + 'rst || ' + STAMPER + 'run_clear_start || (' + STAMPER + 'g_slot[{lane}].span_event && '
          + STAMPER + "g_slot[{lane}].span_count != 16'hFFFF)", "the lane's out-of-span event"),
    Group('stamper', 'duplicate flags', ONE, names(STAMPER, 'duplicates'), None, 'none, small'),

    # sampler
    Group('sampler', 'visit pointer', ONE, names(SAMPLER, 'visit_lane'), None, 'none, small'),
    Group('sampler', 'interval copies', ONE, names(SAMPLER, 'interval_last', 'interval_following'), None,
          'an interval tick'),
    Group('sampler', 'run and interval counters', ONE,
          names(SAMPLER, 'run_cycles', 'interval_position', 'interval_number', 'close_pending'),
          SAMPLER + 'rst || ' + SAMPLER + 'run_clear_start || ' + SAMPLER + 'run_active', 'none, counts in a run'),
    Group('sampler', 'visit stage', ONE,
          names(SAMPLER, 'taken_visit', 'taken_lane', 'taken_close', 'read_run_min', 'read_run_max', 'read_last',
                'read_samples', 'read_int_min', 'read_int_max', 'read_int_count'),
          None, 'a visit'),
    Group('sampler', 'update stage', ONE,
          names(SAMPLER, 'update_select', 'update_run_min', 'update_run_max', 'update_last', 'update_samples',
                'update_int_min', 'update_int_max', 'update_int_count', 'update_alarm'),
          None, 'a visit'),
    Group('sampler', 'lane statistics', LANES,
          names(SAMPLER, 'g_lane[{lane}].lane_run_min', 'g_lane[{lane}].lane_run_max', 'g_lane[{lane}].lane_last',
                'g_lane[{lane}].lane_samples', 'g_lane[{lane}].lane_int_min', 'g_lane[{lane}].lane_int_max',
                'g_lane[{lane}].lane_int_count', 'g_lane[{lane}].lane_alarm'),
          SAMPLER + 'g_lane[{lane}].lane_enable', "the lane's update"),
    Group('sampler', 'interval record', ONE, names(SAMPLER, 'record_valid', 'record_data'), None,
          'an interval close'),

    # histogram engine
    Group('hist', 'bin shift', ONE, names(HIST, 'bin_shift'), HIST + 'rst || ' + HIST + 'run_clear_start',
          'none, small'),
    Group('hist', 'lane base', LANES, names(HIST, 'base[{high}:{low}]', 'base_valid[{lane}]'),
          HIST + 'rst || ' + HIST + 'run_clear_start || (' + HIST + 'sample_taken && !' + HIST + 'sample_base_valid && '
          + HIST + 'sample_select[{lane}])', "the lane's first sample"),
    Group('hist', 'difference stage', ONE,
          names(HIST, 'difference_valid', 'difference_lane', 'difference_bank', 'difference_row', 'difference'),
          None, 'a sample'),
    Group('hist', 'overflow select', ONE, names(HIST, 'overflow_valid', 'overflow_select'), None, 'none, small'),
    Group('hist', 'overflow counter', LANES, names(HIST, 'overflow[{word_high}:{word_low}]'),
          HIST + 'rst || ' + HIST + 'run_clear_start || (' + HIST + "overflow_write && " + HIST
          + "overflow_write_lane == 5'd{lane}) || (" + HIST + 'overflow_valid && !' + HIST + 'clearing && ' + HIST
          + 'overflow_select[{lane}])', "the lane's overflow"),
    Group('hist', 'read stage', ONE, names(HIST, 'read_valid', 'read_lane', 'read_bank', 'read_address', 'read_half'),
          None, 'a sample in range'),
    Group('hist', 'hold stage', ONE, names(HIST, 'hold_valid', 'hold_lane', 'hold_bank', 'hold_address', 'hold_half'),
          None, 'a sample in range'),
    Group('hist', 'write stage', ONE,
          names(HIST, 'write_valid', 'write_lane', 'write_bank', 'write_address', 'write_half', 'write_word'),
          None, 'a sample in range'),
    Group('hist', 'software grant', ONE,
          names(HIST, 'granted_bank', 'granted_address', 'granted_half', 'granted_data', 'granted_bypass',
                'bypass_data'),
          HIST + 'access_grant', 'a software access'),
    Group('hist', 'software read data', ONE, names(HIST, 'access_read_data'), HIST + 'granted_read',
          'a software access'),
    Group('hist', 'software write merge', ONE,
          names(HIST, 'software_write_bank', 'software_write_address', 'software_write_half', 'software_write_word'),
          None, 'a software access'),
    Group('hist', 'software flags', ONE,
          names(HIST, 'granted_read', 'granted_write', 'software_write_valid', 'access_read_valid'),
          None, 'none, small'),

    # drift logger
    Group('logger', 'pointer and wrap count', ONE, names(LOGGER, 'write_pointer', 'wrap_count'),
          LOGGER + 'rst || ' + LOGGER + 'run_clear_start || ' + LOGGER + 'record_taken', 'a record'),
    Group('logger', 'record register', ONE, names(LOGGER, 'store_index', 'store_data'), LOGGER + 'record_taken',
          'a record'),
    Group('logger', 'flags', ONE, names(LOGGER, 'store_valid', 'read_pending', 'access_read_valid'), None,
          'none, small'),
    Group('logger', 'software read select', ONE, names(LOGGER, 'read_bank', 'read_half'), LOGGER + 'access_grant',
          'a software access'),
    Group('logger', 'software read data', ONE, names(LOGGER, 'access_read_data'), LOGGER + 'read_pending',
          'a software access'),

    # chain stage and registers
    Group('regs', 'port reset', ONE, names(REGS, 'rst'), None, 'port register, ungated'),
    Group('regs', 'request chain', ONE,
          names(REGS, 'req_out_hop', 'req_out_write', 'req_out_addr', 'req_out_wdata', 'req_out_tag'),
          REGS + 'req_in_valid', 'port register, ungated'),
    Group('regs', 'request flags', ONE, names(REGS, 'req_out_valid', 'request_taken'), None,
          'port register, ungated'),
    Group('regs', 'own request', ONE, names(REGS, 'request_write', 'request_address', 'request_data', 'request_tag'),
          REGS + 'req_in_valid', 'port register, ungated'),
    Group('regs', 'address decode', ONE, names(REGS, 'port_space', 'lane_space', 'hist_space', 'drift_space',
                                              'lane_select'),
          None, 'port register, ungated'),
    Group('regs', 'command chain', ONE,
          names(REGS, 'req_out_cmd', 'req_out_wait', 'command_taken', 'command_type', 'command_wait',
                'command_pending', 'command_kind', 'command_count'),
          None, 'port register, ungated'),
    Group('regs', 'run state and clear', ONE,
          names(REGS, 'run_clear_start', 'memory_clearing', 'logger_clearing', 'clear_address', 'run_clearing',
                'run_active', 'activate_pending'),
          None, 'none, small'),
    Group('regs', 'configuration', ONE,
          names(REGS, 'spacing_blocks', 'cfg_ref_lane', 'cfg_bin_shift', 'cfg_alarm_low', 'cfg_alarm_high',
                'cfg_interval'),
          REGS + 'rst || ' + REGS + 'register_write', 'a register write'),
    Group('regs', 'memory request flags', ONE, names(REGS, 'hist_written', 'hist_pending', 'drift_pending'), None,
          'none, small'),
    Group('regs', 'readout selection', ONE, names(REGS, 'select_valid', 'select_port', 'select_lane', 'select_field'),
          None, 'a request'),
    Group('regs', 'readout words', ONE,
          names(REGS, 'port_word', 'lane_status', 'lane_bip3', 'lane_bip7', 'lane_marker', 'lane_losses',
                'lane_run_min', 'lane_run_max', 'lane_last', 'lane_samples', 'lane_overflow', 'lane_out_of_span',
                'lane_base', 'lane_int_min', 'lane_int_max', 'lane_int_count'),
          None, 'a request'),
    Group('regs', 'response chain', ONE,
          names(REGS, 'rsp_out_valid', 'rsp_out_done', 'rsp_out_alarm', 'rsp_out_tag', 'rsp_out_rdata'),
          None, 'port register, ungated'),
]

MEMORIES = [
    Memory('histogram bank', [{'bank': bank} for bank in range(5)],
           HIST + 'g_bank[{bank}].chip_enable', HIST + 'g_bank[{bank}].write_enable'),
    Memory('logger bank', [{'bank': bank} for bank in range(2)],
           LOGGER + 'g_bank[{bank}].chip_enable', LOGGER + 'g_bank[{bank}].write_enable'),
]
