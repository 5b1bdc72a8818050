// Die-to-die adapter top: four partitions on the spine with their queues, sideband, power and register logic.
module d2d_adapter (
    output logic [271:0] phy0_tx_lane,
    input  logic [271:0] phy0_rx_lane,
    output logic [63:0]  phy0_sb_tx_data,
    output logic         phy0_sb_tx_valid,
    input  logic [63:0]  phy0_sb_rx_data,
    input  logic         phy0_sb_rx_valid,
    output logic         phy0_park,
    output logic [271:0] phy1_tx_lane,
    input  logic [271:0] phy1_rx_lane,
    output logic [63:0]  phy1_sb_tx_data,
    output logic         phy1_sb_tx_valid,
    input  logic [63:0]  phy1_sb_rx_data,
    input  logic         phy1_sb_rx_valid,
    output logic         phy1_park,
    output logic [271:0] phy2_tx_lane,
    input  logic [271:0] phy2_rx_lane,
    output logic [63:0]  phy2_sb_tx_data,
    output logic         phy2_sb_tx_valid,
    input  logic [63:0]  phy2_sb_rx_data,
    input  logic         phy2_sb_rx_valid,
    output logic         phy2_park,
    output logic [271:0] phy3_tx_lane,
    input  logic [271:0] phy3_rx_lane,
    output logic [63:0]  phy3_sb_tx_data,
    output logic         phy3_sb_tx_valid,
    input  logic [63:0]  phy3_sb_rx_data,
    input  logic         phy3_sb_rx_valid,
    output logic         phy3_park,
    input  logic [255:0] fab0_tx_data,
    input  logic         fab0_tx_valid,
    output logic         fab0_tx_ready,
    output logic [255:0] fab0_rx_data,
    output logic         fab0_rx_valid,
    input  logic         fab0_rx_ready,
    input  logic [255:0] fab1_tx_data,
    input  logic         fab1_tx_valid,
    output logic         fab1_tx_ready,
    output logic [255:0] fab1_rx_data,
    output logic         fab1_rx_valid,
    input  logic         fab1_rx_ready,
    input  logic [255:0] fab2_tx_data,
    input  logic         fab2_tx_valid,
    output logic         fab2_tx_ready,
    output logic [255:0] fab2_rx_data,
    output logic         fab2_rx_valid,
    input  logic         fab2_rx_ready,
    input  logic [255:0] fab3_tx_data,
    input  logic         fab3_tx_valid,
    output logic         fab3_tx_ready,
    output logic [255:0] fab3_rx_data,
    output logic         fab3_rx_valid,
    input  logic         fab3_rx_ready,
    input  logic         ahb_hsel,
    input  logic [31:0]  ahb_haddr,
    input  logic [1:0]   ahb_htrans,
    input  logic         ahb_hwrite,
    input  logic [2:0]   ahb_hsize,
    input  logic [31:0]  ahb_hwdata,
    input  logic         ahb_hready,
    output logic         ahb_hreadyout,
    output logic [31:0]  ahb_hrdata,
    output logic         ahb_hresp,
    input  logic         clk_core,
    input  logic         core_rst_n,
    input  logic         scan_en,
    input  logic         test_mode,
    input  logic [7:0]   scan_in,
    output logic [7:0]   scan_out
);

    logic         test_enable;
    logic         chip_reset;
    logic [3:0]   slice_chip_reset;
    logic         chip_reset_settled;
    logic [3:0]   module_reset;
    logic [3:0]   partition_reset_n;
    logic [3:0]   soft_apply;
    logic [3:0]   soft_reset;
    logic [3:0]   auto_sleep;
    logic [3:0]   software_wake;
    logic [15:0]  idle_threshold;
    logic         access_write;
    logic [7:0]   access_index;
    logic [31:0]  access_wdata;
    logic         top_write;
    logic [31:0]  top_rdata;
    logic [3:0]   access_start;
    logic [3:0]   access_done;
    logic [3:0][31:0] access_rdata;
    logic [3:0][1:0]  power_state;
    logic [3:0]   gate_open;
    logic [3:0]   link_up_status;
    logic [3:0]   link_parked_status;
    logic [3:0][5:0]  queue_count;
    logic [3:0]   sb_dropped;
    logic [7:0]   scan_chain [5];

    logic         module0_clock;
    logic [255:0] module0_flit_in_data;
    logic         module0_flit_in_valid;
    logic         module0_flit_in_offer;
    logic         module0_flit_out_valid;
    logic         module0_flit_out_ready;
    logic [63:0]  module0_sb_tx_data;
    logic         module0_sb_tx_valid;
    logic [63:0]  module0_sb_rx_data;
    logic         module0_sb_rx_valid;
    logic         module0_pm_sleep;
    logic         module0_pm_wake;
    logic         module0_pm_awake;
    logic         module0_link_up;
    logic         module0_link_idle;
    logic         module0_link_parked;
    logic         module0_reg_req;
    logic         module0_reg_write;
    logic [7:0]   module0_reg_addr;
    logic [31:0]  module0_reg_wdata;
    logic [31:0]  module0_reg_rdata;
    logic         module0_reg_ack;

    logic         module1_clock;
    logic [255:0] module1_flit_in_data;
    logic         module1_flit_in_valid;
    logic         module1_flit_in_offer;
    logic         module1_flit_out_valid;
    logic         module1_flit_out_ready;
    logic [63:0]  module1_sb_tx_data;
    logic         module1_sb_tx_valid;
    logic [63:0]  module1_sb_rx_data;
    logic         module1_sb_rx_valid;
    logic         module1_pm_sleep;
    logic         module1_pm_wake;
    logic         module1_pm_awake;
    logic         module1_link_up;
    logic         module1_link_idle;
    logic         module1_link_parked;
    logic         module1_reg_req;
    logic         module1_reg_write;
    logic [7:0]   module1_reg_addr;
    logic [31:0]  module1_reg_wdata;
    logic [31:0]  module1_reg_rdata;
    logic         module1_reg_ack;

    logic         module2_clock;
    logic [255:0] module2_flit_in_data;
    logic         module2_flit_in_valid;
    logic         module2_flit_in_offer;
    logic         module2_flit_out_valid;
    logic         module2_flit_out_ready;
    logic [63:0]  module2_sb_tx_data;
    logic         module2_sb_tx_valid;
    logic [63:0]  module2_sb_rx_data;
    logic         module2_sb_rx_valid;
    logic         module2_pm_sleep;
    logic         module2_pm_wake;
    logic         module2_pm_awake;
    logic         module2_link_up;
    logic         module2_link_idle;
    logic         module2_link_parked;
    logic         module2_reg_req;
    logic         module2_reg_write;
    logic [7:0]   module2_reg_addr;
    logic [31:0]  module2_reg_wdata;
    logic [31:0]  module2_reg_rdata;
    logic         module2_reg_ack;

    logic         module3_clock;
    logic [255:0] module3_flit_in_data;
    logic         module3_flit_in_valid;
    logic         module3_flit_in_offer;
    logic         module3_flit_out_valid;
    logic         module3_flit_out_ready;
    logic [63:0]  module3_sb_tx_data;
    logic         module3_sb_tx_valid;
    logic [63:0]  module3_sb_rx_data;
    logic         module3_sb_rx_valid;
    logic         module3_pm_sleep;
    logic         module3_pm_wake;
    logic         module3_pm_awake;
    logic         module3_link_up;
    logic         module3_link_idle;
    logic         module3_link_parked;
    logic         module3_reg_req;
    logic         module3_reg_write;
    logic [7:0]   module3_reg_addr;
    logic [31:0]  module3_reg_wdata;
    logic [31:0]  module3_reg_rdata;
    logic         module3_reg_ack;

    // RESET PIPELINE
    reset_pipe u_reset_pipe (
        .clk                (clk_core),
        .core_rst_n         (core_rst_n),
        .soft_apply         (soft_apply),
        .gate_enable        (gate_open),
        .chip_reset         (chip_reset),
        .slice_chip_reset   (slice_chip_reset),
        .chip_reset_settled (chip_reset_settled),
        .module_reset       (module_reset),
        .partition_reset_n  (partition_reset_n)
    );

    // REGISTER ACCESS
    ahb_slave u_ahb_slave (
        .clk             (clk_core),
        .core_rst_n      (core_rst_n),
        .chip_reset      (chip_reset),
        .hsel            (ahb_hsel),
        .haddr           (ahb_haddr),
        .htrans          (ahb_htrans),
        .hwrite          (ahb_hwrite),
        .hsize           (ahb_hsize),
        .hwdata          (ahb_hwdata),
        .hready          (ahb_hready),
        .hreadyout       (ahb_hreadyout),
        .hrdata          (ahb_hrdata),
        .hresp           (ahb_hresp),
        .soft_reset      (soft_reset),
        .partition_reset (~partition_reset_n),
        .access_write    (access_write),
        .access_index    (access_index),
        .access_wdata    (access_wdata),
        .top_write       (top_write),
        .top_rdata       (top_rdata),
        .module_start    (access_start),
        .module_done     (access_done),
        .module_rdata    (access_rdata)
    );

    top_regs u_top_regs (
        .clk            (clk_core),
        .chip_reset     (chip_reset),
        .write          (top_write),
        .index          (access_index),
        .wdata          (access_wdata),
        .rdata          (top_rdata),
        .power_state    (power_state),
        .gate_open      (gate_open),
        .link_up        (link_up_status),
        .link_parked    (link_parked_status),
        .queue_count    (queue_count),
        .sb_dropped     (sb_dropped),
        .soft_reset     (soft_reset),
        .auto_sleep     (auto_sleep),
        .software_wake  (software_wake),
        .idle_threshold (idle_threshold)
    );

    // TEST
    assign test_enable = test_mode | scan_en;
    assign scan_chain[0] = scan_in;
    assign scan_out = scan_chain[4];

    // MODULE 0
    spine_slice u_slice0 (
        .pin_reset_n        (core_rst_n),
        .clk_core           (clk_core),
        .test_enable        (test_enable),
        .chip_reset         (slice_chip_reset[0]),
        .chip_reset_settled (chip_reset_settled),
        .module_reset       (module_reset[0]),
        .partition_reset    (~partition_reset_n[0]),
        .fab_tx_data        (fab0_tx_data),
        .fab_tx_valid       (fab0_tx_valid),
        .fab_tx_ready       (fab0_tx_ready),
        .fab_rx_valid       (fab0_rx_valid),
        .fab_rx_ready       (fab0_rx_ready),
        .phy_sb_tx_data     (phy0_sb_tx_data),
        .phy_sb_tx_valid    (phy0_sb_tx_valid),
        .phy_sb_rx_data     (phy0_sb_rx_data),
        .phy_sb_rx_valid    (phy0_sb_rx_valid),
        .module_clock       (module0_clock),
        .flit_in_data       (module0_flit_in_data),
        .flit_in_valid      (module0_flit_in_valid),
        .flit_in_offer      (module0_flit_in_offer),
        .flit_out_valid     (module0_flit_out_valid),
        .flit_out_ready     (module0_flit_out_ready),
        .sb_tx_data         (module0_sb_tx_data),
        .sb_tx_valid        (module0_sb_tx_valid),
        .sb_rx_data         (module0_sb_rx_data),
        .sb_rx_valid        (module0_sb_rx_valid),
        .pm_sleep           (module0_pm_sleep),
        .pm_wake            (module0_pm_wake),
        .pm_awake           (module0_pm_awake),
        .link_up            (module0_link_up),
        .link_idle          (module0_link_idle),
        .link_parked        (module0_link_parked),
        .reg_req            (module0_reg_req),
        .reg_write          (module0_reg_write),
        .reg_addr           (module0_reg_addr),
        .reg_wdata          (module0_reg_wdata),
        .reg_rdata          (module0_reg_rdata),
        .reg_ack            (module0_reg_ack),
        .soft_reset         (soft_reset[0]),
        .auto_sleep         (auto_sleep[0]),
        .idle_threshold     (idle_threshold),
        .software_wake      (software_wake[0]),
        .access_start       (access_start[0]),
        .access_write       (access_write),
        .access_index       (access_index),
        .access_wdata       (access_wdata),
        .access_done        (access_done[0]),
        .access_rdata       (access_rdata[0]),
        .power_state        (power_state[0]),
        .gate_open          (gate_open[0]),
        .link_up_status     (link_up_status[0]),
        .link_parked_status (link_parked_status[0]),
        .queue_count        (queue_count[0]),
        .sb_dropped         (sb_dropped[0]),
        .soft_apply         (soft_apply[0])
    );

    d2d_module u_module0 (
        .clk_core       (module0_clock),
        .core_rst_n     (partition_reset_n[0]),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .scan_in        (scan_chain[0]),
        .scan_out       (scan_chain[1]),
        .tx_lane        (phy0_tx_lane),
        .rx_lane        (phy0_rx_lane),
        .park           (phy0_park),
        .flit_in_data   (module0_flit_in_data),
        .flit_in_valid  (module0_flit_in_valid),
        .flit_in_offer  (module0_flit_in_offer),
        .flit_out_data  (fab0_rx_data),
        .flit_out_valid (module0_flit_out_valid),
        .flit_out_ready (module0_flit_out_ready),
        .sb_tx_data     (module0_sb_tx_data),
        .sb_tx_valid    (module0_sb_tx_valid),
        .sb_rx_data     (module0_sb_rx_data),
        .sb_rx_valid    (module0_sb_rx_valid),
        .pm_sleep       (module0_pm_sleep),
        .pm_wake        (module0_pm_wake),
        .pm_awake       (module0_pm_awake),
        .link_up        (module0_link_up),
        .link_idle      (module0_link_idle),
        .link_parked    (module0_link_parked),
        .reg_req        (module0_reg_req),
        .reg_write      (module0_reg_write),
        .reg_addr       (module0_reg_addr),
        .reg_wdata      (module0_reg_wdata),
        .reg_rdata      (module0_reg_rdata),
        .reg_ack        (module0_reg_ack)
    );

    // MODULE 1
    spine_slice u_slice1 (
        .pin_reset_n        (core_rst_n),
        .clk_core           (clk_core),
        .test_enable        (test_enable),
        .chip_reset         (slice_chip_reset[1]),
        .chip_reset_settled (chip_reset_settled),
        .module_reset       (module_reset[1]),
        .partition_reset    (~partition_reset_n[1]),
        .fab_tx_data        (fab1_tx_data),
        .fab_tx_valid       (fab1_tx_valid),
        .fab_tx_ready       (fab1_tx_ready),
        .fab_rx_valid       (fab1_rx_valid),
        .fab_rx_ready       (fab1_rx_ready),
        .phy_sb_tx_data     (phy1_sb_tx_data),
        .phy_sb_tx_valid    (phy1_sb_tx_valid),
        .phy_sb_rx_data     (phy1_sb_rx_data),
        .phy_sb_rx_valid    (phy1_sb_rx_valid),
        .module_clock       (module1_clock),
        .flit_in_data       (module1_flit_in_data),
        .flit_in_valid      (module1_flit_in_valid),
        .flit_in_offer      (module1_flit_in_offer),
        .flit_out_valid     (module1_flit_out_valid),
        .flit_out_ready     (module1_flit_out_ready),
        .sb_tx_data         (module1_sb_tx_data),
        .sb_tx_valid        (module1_sb_tx_valid),
        .sb_rx_data         (module1_sb_rx_data),
        .sb_rx_valid        (module1_sb_rx_valid),
        .pm_sleep           (module1_pm_sleep),
        .pm_wake            (module1_pm_wake),
        .pm_awake           (module1_pm_awake),
        .link_up            (module1_link_up),
        .link_idle          (module1_link_idle),
        .link_parked        (module1_link_parked),
        .reg_req            (module1_reg_req),
        .reg_write          (module1_reg_write),
        .reg_addr           (module1_reg_addr),
        .reg_wdata          (module1_reg_wdata),
        .reg_rdata          (module1_reg_rdata),
        .reg_ack            (module1_reg_ack),
        .soft_reset         (soft_reset[1]),
        .auto_sleep         (auto_sleep[1]),
        .idle_threshold     (idle_threshold),
        .software_wake      (software_wake[1]),
        .access_start       (access_start[1]),
        .access_write       (access_write),
        .access_index       (access_index),
        .access_wdata       (access_wdata),
        .access_done        (access_done[1]),
        .access_rdata       (access_rdata[1]),
        .power_state        (power_state[1]),
        .gate_open          (gate_open[1]),
        .link_up_status     (link_up_status[1]),
        .link_parked_status (link_parked_status[1]),
        .queue_count        (queue_count[1]),
        .sb_dropped         (sb_dropped[1]),
        .soft_apply         (soft_apply[1])
    );

    d2d_module u_module1 (
        .clk_core       (module1_clock),
        .core_rst_n     (partition_reset_n[1]),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .scan_in        (scan_chain[1]),
        .scan_out       (scan_chain[2]),
        .tx_lane        (phy1_tx_lane),
        .rx_lane        (phy1_rx_lane),
        .park           (phy1_park),
        .flit_in_data   (module1_flit_in_data),
        .flit_in_valid  (module1_flit_in_valid),
        .flit_in_offer  (module1_flit_in_offer),
        .flit_out_data  (fab1_rx_data),
        .flit_out_valid (module1_flit_out_valid),
        .flit_out_ready (module1_flit_out_ready),
        .sb_tx_data     (module1_sb_tx_data),
        .sb_tx_valid    (module1_sb_tx_valid),
        .sb_rx_data     (module1_sb_rx_data),
        .sb_rx_valid    (module1_sb_rx_valid),
        .pm_sleep       (module1_pm_sleep),
        .pm_wake        (module1_pm_wake),
        .pm_awake       (module1_pm_awake),
        .link_up        (module1_link_up),
        .link_idle      (module1_link_idle),
        .link_parked    (module1_link_parked),
        .reg_req        (module1_reg_req),
        .reg_write      (module1_reg_write),
        .reg_addr       (module1_reg_addr),
        .reg_wdata      (module1_reg_wdata),
        .reg_rdata      (module1_reg_rdata),
        .reg_ack        (module1_reg_ack)
    );

    // MODULE 2
    spine_slice u_slice2 (
        .pin_reset_n        (core_rst_n),
        .clk_core           (clk_core),
        .test_enable        (test_enable),
        .chip_reset         (slice_chip_reset[2]),
        .chip_reset_settled (chip_reset_settled),
        .module_reset       (module_reset[2]),
        .partition_reset    (~partition_reset_n[2]),
        .fab_tx_data        (fab2_tx_data),
        .fab_tx_valid       (fab2_tx_valid),
        .fab_tx_ready       (fab2_tx_ready),
        .fab_rx_valid       (fab2_rx_valid),
        .fab_rx_ready       (fab2_rx_ready),
        .phy_sb_tx_data     (phy2_sb_tx_data),
        .phy_sb_tx_valid    (phy2_sb_tx_valid),
        .phy_sb_rx_data     (phy2_sb_rx_data),
        .phy_sb_rx_valid    (phy2_sb_rx_valid),
        .module_clock       (module2_clock),
        .flit_in_data       (module2_flit_in_data),
        .flit_in_valid      (module2_flit_in_valid),
        .flit_in_offer      (module2_flit_in_offer),
        .flit_out_valid     (module2_flit_out_valid),
        .flit_out_ready     (module2_flit_out_ready),
        .sb_tx_data         (module2_sb_tx_data),
        .sb_tx_valid        (module2_sb_tx_valid),
        .sb_rx_data         (module2_sb_rx_data),
        .sb_rx_valid        (module2_sb_rx_valid),
        .pm_sleep           (module2_pm_sleep),
        .pm_wake            (module2_pm_wake),
        .pm_awake           (module2_pm_awake),
        .link_up            (module2_link_up),
        .link_idle          (module2_link_idle),
        .link_parked        (module2_link_parked),
        .reg_req            (module2_reg_req),
        .reg_write          (module2_reg_write),
        .reg_addr           (module2_reg_addr),
        .reg_wdata          (module2_reg_wdata),
        .reg_rdata          (module2_reg_rdata),
        .reg_ack            (module2_reg_ack),
        .soft_reset         (soft_reset[2]),
        .auto_sleep         (auto_sleep[2]),
        .idle_threshold     (idle_threshold),
        .software_wake      (software_wake[2]),
        .access_start       (access_start[2]),
        .access_write       (access_write),
        .access_index       (access_index),
        .access_wdata       (access_wdata),
        .access_done        (access_done[2]),
        .access_rdata       (access_rdata[2]),
        .power_state        (power_state[2]),
        .gate_open          (gate_open[2]),
        .link_up_status     (link_up_status[2]),
        .link_parked_status (link_parked_status[2]),
        .queue_count        (queue_count[2]),
        .sb_dropped         (sb_dropped[2]),
        .soft_apply         (soft_apply[2])
    );

    d2d_module u_module2 (
        .clk_core       (module2_clock),
        .core_rst_n     (partition_reset_n[2]),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .scan_in        (scan_chain[2]),
        .scan_out       (scan_chain[3]),
        .tx_lane        (phy2_tx_lane),
        .rx_lane        (phy2_rx_lane),
        .park           (phy2_park),
        .flit_in_data   (module2_flit_in_data),
        .flit_in_valid  (module2_flit_in_valid),
        .flit_in_offer  (module2_flit_in_offer),
        .flit_out_data  (fab2_rx_data),
        .flit_out_valid (module2_flit_out_valid),
        .flit_out_ready (module2_flit_out_ready),
        .sb_tx_data     (module2_sb_tx_data),
        .sb_tx_valid    (module2_sb_tx_valid),
        .sb_rx_data     (module2_sb_rx_data),
        .sb_rx_valid    (module2_sb_rx_valid),
        .pm_sleep       (module2_pm_sleep),
        .pm_wake        (module2_pm_wake),
        .pm_awake       (module2_pm_awake),
        .link_up        (module2_link_up),
        .link_idle      (module2_link_idle),
        .link_parked    (module2_link_parked),
        .reg_req        (module2_reg_req),
        .reg_write      (module2_reg_write),
        .reg_addr       (module2_reg_addr),
        .reg_wdata      (module2_reg_wdata),
        .reg_rdata      (module2_reg_rdata),
        .reg_ack        (module2_reg_ack)
    );

    // MODULE 3
    spine_slice u_slice3 (
        .pin_reset_n        (core_rst_n),
        .clk_core           (clk_core),
        .test_enable        (test_enable),
        .chip_reset         (slice_chip_reset[3]),
        .chip_reset_settled (chip_reset_settled),
        .module_reset       (module_reset[3]),
        .partition_reset    (~partition_reset_n[3]),
        .fab_tx_data        (fab3_tx_data),
        .fab_tx_valid       (fab3_tx_valid),
        .fab_tx_ready       (fab3_tx_ready),
        .fab_rx_valid       (fab3_rx_valid),
        .fab_rx_ready       (fab3_rx_ready),
        .phy_sb_tx_data     (phy3_sb_tx_data),
        .phy_sb_tx_valid    (phy3_sb_tx_valid),
        .phy_sb_rx_data     (phy3_sb_rx_data),
        .phy_sb_rx_valid    (phy3_sb_rx_valid),
        .module_clock       (module3_clock),
        .flit_in_data       (module3_flit_in_data),
        .flit_in_valid      (module3_flit_in_valid),
        .flit_in_offer      (module3_flit_in_offer),
        .flit_out_valid     (module3_flit_out_valid),
        .flit_out_ready     (module3_flit_out_ready),
        .sb_tx_data         (module3_sb_tx_data),
        .sb_tx_valid        (module3_sb_tx_valid),
        .sb_rx_data         (module3_sb_rx_data),
        .sb_rx_valid        (module3_sb_rx_valid),
        .pm_sleep           (module3_pm_sleep),
        .pm_wake            (module3_pm_wake),
        .pm_awake           (module3_pm_awake),
        .link_up            (module3_link_up),
        .link_idle          (module3_link_idle),
        .link_parked        (module3_link_parked),
        .reg_req            (module3_reg_req),
        .reg_write          (module3_reg_write),
        .reg_addr           (module3_reg_addr),
        .reg_wdata          (module3_reg_wdata),
        .reg_rdata          (module3_reg_rdata),
        .reg_ack            (module3_reg_ack),
        .soft_reset         (soft_reset[3]),
        .auto_sleep         (auto_sleep[3]),
        .idle_threshold     (idle_threshold),
        .software_wake      (software_wake[3]),
        .access_start       (access_start[3]),
        .access_write       (access_write),
        .access_index       (access_index),
        .access_wdata       (access_wdata),
        .access_done        (access_done[3]),
        .access_rdata       (access_rdata[3]),
        .power_state        (power_state[3]),
        .gate_open          (gate_open[3]),
        .link_up_status     (link_up_status[3]),
        .link_parked_status (link_parked_status[3]),
        .queue_count        (queue_count[3]),
        .sb_dropped         (sb_dropped[3]),
        .soft_apply         (soft_apply[3])
    );

    d2d_module u_module3 (
        .clk_core       (module3_clock),
        .core_rst_n     (partition_reset_n[3]),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .scan_in        (scan_chain[3]),
        .scan_out       (scan_chain[4]),
        .tx_lane        (phy3_tx_lane),
        .rx_lane        (phy3_rx_lane),
        .park           (phy3_park),
        .flit_in_data   (module3_flit_in_data),
        .flit_in_valid  (module3_flit_in_valid),
        .flit_in_offer  (module3_flit_in_offer),
        .flit_out_data  (fab3_rx_data),
        .flit_out_valid (module3_flit_out_valid),
        .flit_out_ready (module3_flit_out_ready),
        .sb_tx_data     (module3_sb_tx_data),
        .sb_tx_valid    (module3_sb_tx_valid),
        .sb_rx_data     (module3_sb_rx_data),
        .sb_rx_valid    (module3_sb_rx_valid),
        .pm_sleep       (module3_pm_sleep),
        .pm_wake        (module3_pm_wake),
        .pm_awake       (module3_pm_awake),
        .link_up        (module3_link_up),
        .link_idle      (module3_link_idle),
        .link_parked    (module3_link_parked),
        .reg_req        (module3_reg_req),
        .reg_write      (module3_reg_write),
        .reg_addr       (module3_reg_addr),
        .reg_wdata      (module3_reg_wdata),
        .reg_rdata      (module3_reg_rdata),
        .reg_ack        (module3_reg_ack)
    );

endmodule
