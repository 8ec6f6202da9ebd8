// Template store on one 64x64 macro, word address {mode, channel}. A shot-start read always gets the
// macro; a register-port access waits in access_pending for a cycle without one. Each kind of read is
// captured in its own register at the edge after the macro was clocked, so a read-back never replaces
// a shot's template and a shot-start read never changes a read-back.
module edp_template_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,

  // Shot port: address from the AFE register at edge 0, macro clocked at edge 1, template out at edge 3
  input  logic        tpl_read,
  input  logic [5:0]  tpl_address,
  output logic [63:0] shot_template,

  // Access port: access_request is a one-cycle pulse. access_write, access_address, access_half and
  // access_wdata are held from the pulse through the cycle of access_done, a one-cycle pulse two
  // cycles after the access is served; access_rdata is valid with it. clear leaves an access in
  // progress to finish.
  input  logic        access_request,
  input  logic        access_write,
  input  logic [5:0]  access_address,
  input  logic        access_half,
  input  logic [31:0] access_wdata,
  output logic        access_done,
  output logic [31:0] access_rdata
);

  logic        access_pending;
  logic        access_serve;
  logic        access_served;
  logic        access_read;
  logic [63:0] access_capture;
  logic        shot_read;
  logic [63:0] shot_capture;
  logic        macro_enable;
  logic        macro_write;
  logic [5:0]  macro_address;
  logic [63:0] macro_mask;
  logic [63:0] macro_read_data;

  // Macro port
  assign access_serve = (access_request | access_pending) & ~tpl_read;
  assign macro_enable = tpl_read | access_serve;
  assign macro_write = access_serve & access_write;
  assign macro_address = tpl_read ? tpl_address : access_address;
  assign macro_mask = access_half ? {{32{1'b1}}, {32{1'b0}}} : {{32{1'b0}}, {32{1'b1}}};

  edp_sram_64x64 u_memory (
    .clk        (clk),
    .enable     (macro_enable),
    .write      (macro_write),
    .address    (macro_address),
    .write_data ({access_wdata, access_wdata}),
    .write_mask (macro_mask),
    .read_data  (macro_read_data)
  );

  // Access capture and handshake
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_pending <= 1'b0;
      access_served <= 1'b0;
      access_read <= 1'b0;
      access_done <= 1'b0;
      access_capture <= '0;
    end else begin
      access_pending <= (access_request | access_pending) & tpl_read;
      access_served <= access_serve;
      access_read <= access_serve & ~access_write;
      access_done <= access_served;
      if (access_read) begin
        access_capture <= macro_read_data;
      end
    end
  end

  assign access_rdata = access_half ? access_capture[63:32] : access_capture[31:0];

  // Shot capture at the macro pins, then the channel mouth
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shot_read <= 1'b0;
      shot_capture <= '0;
      shot_template <= '0;
    end else if (clear) begin
      shot_read <= 1'b0;
      shot_capture <= '0;
      shot_template <= '0;
    end else begin
      shot_read <= tpl_read;
      if (shot_read) begin
        shot_capture <= macro_read_data;
      end
      shot_template <= shot_capture;
    end
  end

endmodule
