module cfg_arbiter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        chan_rst_n,
  input  logic        scan_en,

  input  logic        engine_own,
  input  logic        engine_req,
  input  logic        engine_write,
  input  logic [9:0]  engine_addr,
  input  logic [31:0] engine_wdata,
  output logic        engine_ack,

  input  logic        bridge_req,
  input  logic        bridge_write,
  input  logic [9:0]  bridge_addr,
  input  logic [31:0] bridge_wdata,
  output logic        bridge_ack,

  output logic        cfg_req,
  output logic        cfg_write,
  output logic [9:0]  cfg_addr,
  output logic [31:0] cfg_wdata,
  input  logic        cfg_ack,

  output logic        ready
);

  localparam logic [9:0] STATUS_ADDR = 10'h001;

  typedef enum logic [1:0] {
    OWNER_PROBE,
    OWNER_ENGINE,
    OWNER_BRIDGE
  } owner_t;

  owner_t     owner;
  logic       probe_pending;
  logic       start_probe;
  logic       start_engine;
  logic       start_bridge;
  logic       access_clk;

  // the partition acknowledges nothing during its walk, so the first answer to this read means ready
  assign probe_pending = !ready && chan_rst_n;

  assign start_probe = !cfg_req && probe_pending;
  assign start_engine = !cfg_req && !probe_pending && engine_own && engine_req;
  assign start_bridge = !cfg_req && !probe_pending && !engine_own && bridge_req;

  assign engine_ack = cfg_ack && (owner == OWNER_ENGINE);
  assign bridge_ack = cfg_ack && (owner == OWNER_BRIDGE);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else if (cfg_ack && (owner == OWNER_PROBE)) begin
      ready <= 1'b1;
    end
  end

  // request, one access at a time with a low cycle between accesses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_req <= 1'b0;
      owner <= OWNER_PROBE;
    end else if (cfg_req) begin
      cfg_req <= !cfg_ack;
    end else if (start_probe) begin
      cfg_req <= 1'b1;
      owner <= OWNER_PROBE;
    end else if (start_engine) begin
      cfg_req <= 1'b1;
      owner <= OWNER_ENGINE;
    end else if (start_bridge) begin
      cfg_req <= 1'b1;
      owner <= OWNER_BRIDGE;
    end
  end

  // access words, clocked only when an access starts
  clock_gate u_gate_access (
    .clk         (clk),
    .enable      (!rst_n || start_probe || start_engine || start_bridge),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk) begin
    if (!rst_n) begin
      cfg_write <= 1'b0;
      cfg_addr <= 10'd0;
      cfg_wdata <= 32'd0;
    end else if (start_probe) begin
      cfg_write <= 1'b0;
      cfg_addr <= STATUS_ADDR;
      cfg_wdata <= 32'd0;
    end else if (start_engine) begin
      cfg_write <= engine_write;
      cfg_addr <= engine_addr;
      cfg_wdata <= engine_wdata;
    end else begin
      cfg_write <= bridge_write;
      cfg_addr <= bridge_addr;
      cfg_wdata <= bridge_wdata;
    end
  end

endmodule
