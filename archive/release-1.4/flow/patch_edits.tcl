# STATUS bit 11 in metal alone: each entry moves one pin of a placed cell onto a net. New nets are
# listed in patch_new_nets. Spare cells are named spare_<region>_<group>_<cell>.

set patch_new_nets {
    status_valid_n status_stall status_stall_1 status_stall_2 status_stall_3 status_stall_4
    status_stall_5 status_state_n status_analysis status_set_n status_set status_next
    u_control.status_backpressure status_read status_rdata status_rdata_1
}

set patch_connections {
    spare_result_port_2_inv_0   A       net3858
    spare_result_port_2_inv_0   Y       status_valid_n
    spare_result_port_2_nor2_0  A       status_valid_n
    spare_result_port_2_nor2_0  B       net3705
    spare_result_port_2_nor2_0  Y       status_stall
    spare_result_port_2_buf     A       status_stall
    spare_result_port_2_buf     X       status_stall_1
    spare_result_port_0_buf     A       status_stall_1
    spare_result_port_0_buf     X       status_stall_2
    spare_reduction_5_buf       A       status_stall_2
    spare_reduction_5_buf       X       status_stall_3
    spare_analysis_3_buf        A       status_stall_3
    spare_analysis_3_buf        X       status_stall_4
    spare_reduction_2_buf       A       status_stall_4
    spare_reduction_2_buf       X       status_stall_5

    spare_reduction_0_inv_0     A       _01791_
    spare_reduction_0_inv_0     Y       status_state_n
    spare_reduction_0_nor2_0    A       status_state_n
    spare_reduction_0_nor2_0    B       u_control.state[2]
    spare_reduction_0_nor2_0    Y       status_analysis
    spare_reduction_0_nand2_0   A       status_analysis
    spare_reduction_0_nand2_0   B       status_stall_5
    spare_reduction_0_nand2_0   Y       status_set_n
    spare_reduction_0_inv_1     A       status_set_n
    spare_reduction_0_inv_1     Y       status_set
    spare_reduction_0_ao21      A1      u_control.status_backpressure
    spare_reduction_0_ao21      A2      _01945_
    spare_reduction_0_ao21      B1      status_set
    spare_reduction_0_ao21      X       status_next

    spare_reduction_0_flop_0    D       status_next
    spare_reduction_0_flop_0    CLK     clknet_leaf_16__00516_
    spare_reduction_0_flop_0    RESET_B net8692
    spare_reduction_0_flop_0    SCE     net5231
    spare_reduction_0_flop_0    SCD     u_reduce.chain[5][8]
    spare_reduction_0_flop_0    Q       u_control.status_backpressure
    u_regs.arm$_DFF_PP0_        SCD     u_control.status_backpressure

    spare_reduction_0_buf       A       u_control.status_backpressure
    spare_reduction_0_buf       X       status_read
    spare_control_1_ao21        A1      _06110_
    spare_control_1_ao21        A2      status_read
    spare_control_1_ao21        B1      net6944
    spare_control_1_ao21        X       status_rdata
    spare_control_1_buf         A       status_rdata
    spare_control_1_buf         X       status_rdata_1
    _24869_                     B_N     status_rdata_1
}
