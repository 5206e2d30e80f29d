// Engine top level: control, host stream, datapath, banks and tiles
module mce_top
  import mce_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   clk_reg,
  input  logic                   rst_reg_n,

  input  logic                   host_in_valid,
  input  logic [63:0]            host_in_data,
  output logic                   host_in_ready,
  output logic                   host_out_valid,
  output logic [63:0]            host_out_data,
  input  logic                   host_out_ready,

  input  logic                   reg_req,
  input  logic                   reg_we,
  input  logic [9:0]             reg_addr,
  input  logic [31:0]            reg_wdata,
  output logic                   reg_ack,
  output logic [31:0]            reg_rdata,

  output logic                   stat_busy,
  output logic                   stat_done,
  output logic                   stat_error,

  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  logic rst_core_n;

  logic acc_valid;
  logic acc_we;
  logic [9:0] acc_addr;
  logic [31:0] acc_wdata;
  logic [31:0] acc_rdata;
  logic [7:0] revision;

  logic eng_start;
  logic [31:0] eng_sweeps;
  logic eng_stop;
  logic eng_busy;
  logic [31:0] eng_sweep_count;
  logic eng_stop_pending;

  logic xfer_start;
  logic xfer_dump;
  logic xfer_bonds;
  logic [11:0] xfer_base;
  logic [12:0] xfer_count;
  logic xfer_busy;

  logic [TILES-1:0] cfg_wake;
  logic [TILES-1:0] cfg_valid;
  logic [6:0] cfg_addr;
  logic [31:0] cfg_data;

  logic hw_valid;
  logic hw_bonds;
  logic [11:0] hw_beat;
  logic [63:0] hw_data;
  logic hr_valid;
  logic hr_bonds;
  logic [11:0] hr_beat;
  logic hr_data_valid;
  logic [63:0] hr_data;

  logic slot_valid;
  logic slot_update;
  logic slot_replica;
  logic slot_half;
  logic slot_color;
  logic [2:0] slot_group;
  logic [4:0] slot_row;
  logic [SPIN_BANKS-1:0] spin_read;
  logic [SPIN_BANKS-1:0][BANK_ADDR_BITS-1:0] spin_read_addr;
  logic bond_read;
  logic [BANK_ADDR_BITS-1:0] bond_read_addr;

  logic [SPIN_BANKS-1:0] spin_rd_en;
  logic [SPIN_BANKS-1:0][BANK_ADDR_BITS-1:0] spin_rd_addr;
  logic [SPIN_BANKS-1:0][15:0] spin_rd_data;
  logic [SPIN_BANKS-1:0] spin_wr_en;
  logic [SPIN_BANKS-1:0][BANK_ADDR_BITS-1:0] spin_wr_addr;
  logic [SPIN_BANKS-1:0][15:0] spin_wr_data;
  logic [SPIN_BANKS-1:0][15:0] spin_wr_mask;
  logic [BOND_BANKS-1:0] bond_en;
  logic [BOND_BANKS-1:0] bond_we;
  logic [BOND_BANKS-1:0][BANK_ADDR_BITS-1:0] bond_addr;
  logic [BOND_BANKS-1:0][BOND_BITS-1:0] bond_wdata;
  logic [BOND_BANKS-1:0][BOND_BITS-1:0] bond_rdata;
  logic [SPIN_BANKS-1:0][15:0] spin_haul;
  logic [BOND_BANKS-1:0][BOND_BITS-1:0] bond_haul;

  logic result_valid;
  logic result_replica;
  logic result_color;
  logic [2:0] result_group;
  logic [4:0] result_row;
  logic result_half;
  logic [TILES-1:0][LANES-1:0] result_spin;

  logic [TILES-1:0] op_valid;
  logic [TILES-1:0] op_replica;
  logic [TILES-1:0][LANES-1:0] op_spin_xp;
  logic [TILES-1:0][LANES-1:0] op_spin_xm;
  logic [TILES-1:0][LANES-1:0] op_spin_yp;
  logic [TILES-1:0][LANES-1:0] op_spin_ym;
  logic [TILES-1:0][LANES-1:0] op_spin_zp;
  logic [TILES-1:0][LANES-1:0] op_spin_zm;
  logic [TILES-1:0][LANES-1:0] op_bond_xp;
  logic [TILES-1:0][LANES-1:0] op_bond_xm;
  logic [TILES-1:0][LANES-1:0] op_bond_yp;
  logic [TILES-1:0][LANES-1:0] op_bond_ym;
  logic [TILES-1:0][LANES-1:0] op_bond_zp;
  logic [TILES-1:0][LANES-1:0] op_bond_zm;
  logic [TILES-1:0] res_valid;
  logic [TILES-1:0][LANES-1:0] res_spin;

  // compute reset
  mce_reset_sync u_rst_sync (
    .clk      (clk),
    .rst_in_n (rst_n),
    .test_mode(test_mode),
    .rst_out_n(rst_core_n)
  );

  // register port and control
  mce_regport u_regport (
    .clk_reg   (clk_reg),
    .rst_reg_n (rst_reg_n),
    .clk       (clk),
    .rst_core_n(rst_core_n),
    .test_mode (test_mode),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .acc_valid (acc_valid),
    .acc_we    (acc_we),
    .acc_addr  (acc_addr),
    .acc_wdata (acc_wdata),
    .acc_rdata (acc_rdata)
  );

  mce_revision u_revision (
    .code(revision)
  );

  mce_control u_control (
    .clk             (clk),
    .rst_n           (rst_core_n),
    .scan_en         (scan_en),
    .acc_valid       (acc_valid),
    .acc_we          (acc_we),
    .acc_addr        (acc_addr),
    .acc_wdata       (acc_wdata),
    .acc_rdata       (acc_rdata),
    .revision        (revision),
    .eng_start       (eng_start),
    .eng_sweeps      (eng_sweeps),
    .eng_stop        (eng_stop),
    .eng_busy        (eng_busy),
    .eng_sweep_count (eng_sweep_count),
    .eng_stop_pending(eng_stop_pending),
    .xfer_start      (xfer_start),
    .xfer_dump       (xfer_dump),
    .xfer_bonds      (xfer_bonds),
    .xfer_base       (xfer_base),
    .xfer_count      (xfer_count),
    .xfer_busy       (xfer_busy),
    .cfg_wake        (cfg_wake),
    .cfg_valid       (cfg_valid),
    .cfg_addr        (cfg_addr),
    .cfg_data        (cfg_data),
    .stat_busy       (stat_busy),
    .stat_done       (stat_done),
    .stat_error      (stat_error)
  );

  // host stream
  mce_host u_host (
    .clk           (clk),
    .rst_n         (rst_core_n),
    .scan_en       (scan_en),
    .host_in_valid (host_in_valid),
    .host_in_data  (host_in_data),
    .host_in_ready (host_in_ready),
    .host_out_valid(host_out_valid),
    .host_out_data (host_out_data),
    .host_out_ready(host_out_ready),
    .xfer_start    (xfer_start),
    .xfer_dump     (xfer_dump),
    .xfer_bonds    (xfer_bonds),
    .xfer_base     (xfer_base),
    .xfer_count    (xfer_count),
    .xfer_busy     (xfer_busy),
    .hw_valid      (hw_valid),
    .hw_bonds      (hw_bonds),
    .hw_beat       (hw_beat),
    .hw_data       (hw_data),
    .hr_valid      (hr_valid),
    .hr_bonds      (hr_bonds),
    .hr_beat       (hr_beat),
    .hr_data_valid (hr_data_valid),
    .hr_data       (hr_data)
  );

  // sweep order
  mce_sequencer u_sequencer (
    .clk             (clk),
    .rst_n           (rst_core_n),
    .scan_en         (scan_en),
    .eng_start       (eng_start),
    .eng_sweeps      (eng_sweeps),
    .eng_stop        (eng_stop),
    .eng_busy        (eng_busy),
    .eng_sweep_count (eng_sweep_count),
    .eng_stop_pending(eng_stop_pending),
    .slot_valid      (slot_valid),
    .slot_update     (slot_update),
    .slot_replica    (slot_replica),
    .slot_half       (slot_half),
    .slot_color      (slot_color),
    .slot_group      (slot_group),
    .slot_row        (slot_row),
    .spin_read       (spin_read),
    .spin_read_addr  (spin_read_addr),
    .bond_read       (bond_read),
    .bond_read_addr  (bond_read_addr)
  );

  // bank pins, capture, haul and host access
  mce_feeder u_feeder (
    .clk           (clk),
    .rst_n         (rst_core_n),
    .scan_en       (scan_en),
    .eng_busy      (eng_busy),
    .spin_read     (spin_read),
    .spin_read_addr(spin_read_addr),
    .bond_read     (bond_read),
    .bond_read_addr(bond_read_addr),
    .result_valid  (result_valid),
    .result_replica(result_replica),
    .result_color  (result_color),
    .result_group  (result_group),
    .result_row    (result_row),
    .result_half   (result_half),
    .result_spin   (result_spin),
    .hw_valid      (hw_valid),
    .hw_bonds      (hw_bonds),
    .hw_beat       (hw_beat),
    .hw_data       (hw_data),
    .hr_valid      (hr_valid),
    .hr_bonds      (hr_bonds),
    .hr_beat       (hr_beat),
    .hr_data_valid (hr_data_valid),
    .hr_data       (hr_data),
    .spin_rd_en    (spin_rd_en),
    .spin_rd_addr  (spin_rd_addr),
    .spin_rd_data  (spin_rd_data),
    .spin_wr_en    (spin_wr_en),
    .spin_wr_addr  (spin_wr_addr),
    .spin_wr_data  (spin_wr_data),
    .spin_wr_mask  (spin_wr_mask),
    .bond_en       (bond_en),
    .bond_we       (bond_we),
    .bond_addr     (bond_addr),
    .bond_wdata    (bond_wdata),
    .bond_rdata    (bond_rdata),
    .spin_haul     (spin_haul),
    .bond_haul     (bond_haul)
  );

  // windows, alignment, operands and results
  mce_network u_network (
    .clk           (clk),
    .rst_n         (rst_core_n),
    .scan_en       (scan_en),
    .eng_busy      (eng_busy),
    .slot_valid    (slot_valid),
    .slot_update   (slot_update),
    .slot_replica  (slot_replica),
    .slot_half     (slot_half),
    .slot_color    (slot_color),
    .slot_group    (slot_group),
    .slot_row      (slot_row),
    .spin_haul     (spin_haul),
    .bond_haul     (bond_haul),
    .op_valid      (op_valid),
    .op_replica    (op_replica),
    .op_spin_xp    (op_spin_xp),
    .op_spin_xm    (op_spin_xm),
    .op_spin_yp    (op_spin_yp),
    .op_spin_ym    (op_spin_ym),
    .op_spin_zp    (op_spin_zp),
    .op_spin_zm    (op_spin_zm),
    .op_bond_xp    (op_bond_xp),
    .op_bond_xm    (op_bond_xm),
    .op_bond_yp    (op_bond_yp),
    .op_bond_ym    (op_bond_ym),
    .op_bond_zp    (op_bond_zp),
    .op_bond_zm    (op_bond_zm),
    .res_valid     (res_valid),
    .res_spin      (res_spin),
    .result_valid  (result_valid),
    .result_replica(result_replica),
    .result_color  (result_color),
    .result_group  (result_group),
    .result_row    (result_row),
    .result_half   (result_half),
    .result_spin   (result_spin)
  );

  // spin banks, one per plane modulo 8
  mce_spin_bank u_spin_bank0 (
    .clk    (clk),
    .rd_en  (spin_rd_en[0]),
    .rd_addr(spin_rd_addr[0]),
    .rd_data(spin_rd_data[0]),
    .wr_en  (spin_wr_en[0]),
    .wr_addr(spin_wr_addr[0]),
    .wr_data(spin_wr_data[0]),
    .wr_mask(spin_wr_mask[0])
  );

  mce_spin_bank u_spin_bank1 (
    .clk    (clk),
    .rd_en  (spin_rd_en[1]),
    .rd_addr(spin_rd_addr[1]),
    .rd_data(spin_rd_data[1]),
    .wr_en  (spin_wr_en[1]),
    .wr_addr(spin_wr_addr[1]),
    .wr_data(spin_wr_data[1]),
    .wr_mask(spin_wr_mask[1])
  );

  mce_spin_bank u_spin_bank2 (
    .clk    (clk),
    .rd_en  (spin_rd_en[2]),
    .rd_addr(spin_rd_addr[2]),
    .rd_data(spin_rd_data[2]),
    .wr_en  (spin_wr_en[2]),
    .wr_addr(spin_wr_addr[2]),
    .wr_data(spin_wr_data[2]),
    .wr_mask(spin_wr_mask[2])
  );

  mce_spin_bank u_spin_bank3 (
    .clk    (clk),
    .rd_en  (spin_rd_en[3]),
    .rd_addr(spin_rd_addr[3]),
    .rd_data(spin_rd_data[3]),
    .wr_en  (spin_wr_en[3]),
    .wr_addr(spin_wr_addr[3]),
    .wr_data(spin_wr_data[3]),
    .wr_mask(spin_wr_mask[3])
  );

  mce_spin_bank u_spin_bank4 (
    .clk    (clk),
    .rd_en  (spin_rd_en[4]),
    .rd_addr(spin_rd_addr[4]),
    .rd_data(spin_rd_data[4]),
    .wr_en  (spin_wr_en[4]),
    .wr_addr(spin_wr_addr[4]),
    .wr_data(spin_wr_data[4]),
    .wr_mask(spin_wr_mask[4])
  );

  mce_spin_bank u_spin_bank5 (
    .clk    (clk),
    .rd_en  (spin_rd_en[5]),
    .rd_addr(spin_rd_addr[5]),
    .rd_data(spin_rd_data[5]),
    .wr_en  (spin_wr_en[5]),
    .wr_addr(spin_wr_addr[5]),
    .wr_data(spin_wr_data[5]),
    .wr_mask(spin_wr_mask[5])
  );

  mce_spin_bank u_spin_bank6 (
    .clk    (clk),
    .rd_en  (spin_rd_en[6]),
    .rd_addr(spin_rd_addr[6]),
    .rd_data(spin_rd_data[6]),
    .wr_en  (spin_wr_en[6]),
    .wr_addr(spin_wr_addr[6]),
    .wr_data(spin_wr_data[6]),
    .wr_mask(spin_wr_mask[6])
  );

  mce_spin_bank u_spin_bank7 (
    .clk    (clk),
    .rd_en  (spin_rd_en[7]),
    .rd_addr(spin_rd_addr[7]),
    .rd_data(spin_rd_data[7]),
    .wr_en  (spin_wr_en[7]),
    .wr_addr(spin_wr_addr[7]),
    .wr_data(spin_wr_data[7]),
    .wr_mask(spin_wr_mask[7])
  );

  // bond banks x+, x-, y+, y-, z+, z-
  mce_bond_bank u_bond_bank0 (
    .clk  (clk),
    .en   (bond_en[0]),
    .we   (bond_we[0]),
    .addr (bond_addr[0]),
    .wdata(bond_wdata[0]),
    .rdata(bond_rdata[0])
  );

  mce_bond_bank u_bond_bank1 (
    .clk  (clk),
    .en   (bond_en[1]),
    .we   (bond_we[1]),
    .addr (bond_addr[1]),
    .wdata(bond_wdata[1]),
    .rdata(bond_rdata[1])
  );

  mce_bond_bank u_bond_bank2 (
    .clk  (clk),
    .en   (bond_en[2]),
    .we   (bond_we[2]),
    .addr (bond_addr[2]),
    .wdata(bond_wdata[2]),
    .rdata(bond_rdata[2])
  );

  mce_bond_bank u_bond_bank3 (
    .clk  (clk),
    .en   (bond_en[3]),
    .we   (bond_we[3]),
    .addr (bond_addr[3]),
    .wdata(bond_wdata[3]),
    .rdata(bond_rdata[3])
  );

  mce_bond_bank u_bond_bank4 (
    .clk  (clk),
    .en   (bond_en[4]),
    .we   (bond_we[4]),
    .addr (bond_addr[4]),
    .wdata(bond_wdata[4]),
    .rdata(bond_rdata[4])
  );

  mce_bond_bank u_bond_bank5 (
    .clk  (clk),
    .en   (bond_en[5]),
    .we   (bond_we[5]),
    .addr (bond_addr[5]),
    .wdata(bond_wdata[5]),
    .rdata(bond_rdata[5])
  );

  // tiles
  mce_tile u_tile0 (
    .clk       (clk),
    .rst_n     (rst_core_n),
    .run       (eng_busy),
    .op_valid  (op_valid[0]),
    .op_replica(op_replica[0]),
    .op_spin_xp(op_spin_xp[0]),
    .op_spin_xm(op_spin_xm[0]),
    .op_spin_yp(op_spin_yp[0]),
    .op_spin_ym(op_spin_ym[0]),
    .op_spin_zp(op_spin_zp[0]),
    .op_spin_zm(op_spin_zm[0]),
    .op_bond_xp(op_bond_xp[0]),
    .op_bond_xm(op_bond_xm[0]),
    .op_bond_yp(op_bond_yp[0]),
    .op_bond_ym(op_bond_ym[0]),
    .op_bond_zp(op_bond_zp[0]),
    .op_bond_zm(op_bond_zm[0]),
    .res_valid (res_valid[0]),
    .res_spin  (res_spin[0]),
    .cfg_wake  (cfg_wake[0]),
    .cfg_valid (cfg_valid[0]),
    .cfg_addr  (cfg_addr),
    .cfg_data  (cfg_data),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[2:0]),
    .scan_out  (scan_out[2:0])
  );

  mce_tile u_tile1 (
    .clk       (clk),
    .rst_n     (rst_core_n),
    .run       (eng_busy),
    .op_valid  (op_valid[1]),
    .op_replica(op_replica[1]),
    .op_spin_xp(op_spin_xp[1]),
    .op_spin_xm(op_spin_xm[1]),
    .op_spin_yp(op_spin_yp[1]),
    .op_spin_ym(op_spin_ym[1]),
    .op_spin_zp(op_spin_zp[1]),
    .op_spin_zm(op_spin_zm[1]),
    .op_bond_xp(op_bond_xp[1]),
    .op_bond_xm(op_bond_xm[1]),
    .op_bond_yp(op_bond_yp[1]),
    .op_bond_ym(op_bond_ym[1]),
    .op_bond_zp(op_bond_zp[1]),
    .op_bond_zm(op_bond_zm[1]),
    .res_valid (res_valid[1]),
    .res_spin  (res_spin[1]),
    .cfg_wake  (cfg_wake[1]),
    .cfg_valid (cfg_valid[1]),
    .cfg_addr  (cfg_addr),
    .cfg_data  (cfg_data),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[5:3]),
    .scan_out  (scan_out[5:3])
  );

  mce_tile u_tile2 (
    .clk       (clk),
    .rst_n     (rst_core_n),
    .run       (eng_busy),
    .op_valid  (op_valid[2]),
    .op_replica(op_replica[2]),
    .op_spin_xp(op_spin_xp[2]),
    .op_spin_xm(op_spin_xm[2]),
    .op_spin_yp(op_spin_yp[2]),
    .op_spin_ym(op_spin_ym[2]),
    .op_spin_zp(op_spin_zp[2]),
    .op_spin_zm(op_spin_zm[2]),
    .op_bond_xp(op_bond_xp[2]),
    .op_bond_xm(op_bond_xm[2]),
    .op_bond_yp(op_bond_yp[2]),
    .op_bond_ym(op_bond_ym[2]),
    .op_bond_zp(op_bond_zp[2]),
    .op_bond_zm(op_bond_zm[2]),
    .res_valid (res_valid[2]),
    .res_spin  (res_spin[2]),
    .cfg_wake  (cfg_wake[2]),
    .cfg_valid (cfg_valid[2]),
    .cfg_addr  (cfg_addr),
    .cfg_data  (cfg_data),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[8:6]),
    .scan_out  (scan_out[8:6])
  );

  mce_tile u_tile3 (
    .clk       (clk),
    .rst_n     (rst_core_n),
    .run       (eng_busy),
    .op_valid  (op_valid[3]),
    .op_replica(op_replica[3]),
    .op_spin_xp(op_spin_xp[3]),
    .op_spin_xm(op_spin_xm[3]),
    .op_spin_yp(op_spin_yp[3]),
    .op_spin_ym(op_spin_ym[3]),
    .op_spin_zp(op_spin_zp[3]),
    .op_spin_zm(op_spin_zm[3]),
    .op_bond_xp(op_bond_xp[3]),
    .op_bond_xm(op_bond_xm[3]),
    .op_bond_yp(op_bond_yp[3]),
    .op_bond_ym(op_bond_ym[3]),
    .op_bond_zp(op_bond_zp[3]),
    .op_bond_zm(op_bond_zm[3]),
    .res_valid (res_valid[3]),
    .res_spin  (res_spin[3]),
    .cfg_wake  (cfg_wake[3]),
    .cfg_valid (cfg_valid[3]),
    .cfg_addr  (cfg_addr),
    .cfg_data  (cfg_data),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[11:9]),
    .scan_out  (scan_out[11:9])
  );

  // The top's own chains are stitched by the flow
  assign scan_out[SCAN_CHAINS-1:TILES*TILE_CHAINS] = '0;

endmodule
