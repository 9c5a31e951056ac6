// RE input register, three-stage forward pipeline and the write-side copy for the RE delay.
module re_ingress
  import eridanus_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic [63:0] s_re_tdata,
  input  logic [23:0] s_re_tuser,
  input  logic        s_re_tlast,
  input  logic        s_re_tvalid,
  output logic        s_re_tready,

  output logic [63:0] m_fwd_tdata,
  output logic [23:0] m_fwd_tuser,
  output logic        m_fwd_tlast,
  output logic        m_fwd_tvalid,

  output logic        re_valid,
  output logic [63:0] re_data,
  output logic [6:0]  re_slot,
  output logic [3:0]  re_symbol,
  output logic        re_last
);

  // READY
  logic ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= 1'b1;
    end
  end

  assign s_re_tready = ready;

  // FORWARD PIPELINE
  // The valid bits are not cleared by reset: tready is low in reset, so stage 1 fills with
  // zeros, and a beat already accepted still leaves exactly three cycles after its handshake.
  logic        fwd_stage1_valid;
  logic [63:0] fwd_stage1_data;
  logic [23:0] fwd_stage1_user;
  logic        fwd_stage1_last;
  logic        fwd_stage2_valid;
  logic [63:0] fwd_stage2_data;
  logic [23:0] fwd_stage2_user;
  logic        fwd_stage2_last;
  logic        fwd_stage3_valid;
  logic [63:0] fwd_stage3_data;
  logic [23:0] fwd_stage3_user;
  logic        fwd_stage3_last;

  always_ff @(posedge clk) begin
    fwd_stage1_valid <= s_re_tvalid & ready;
    fwd_stage1_data <= s_re_tdata;
    fwd_stage1_user <= s_re_tuser;
    fwd_stage1_last <= s_re_tlast;
    fwd_stage2_valid <= fwd_stage1_valid;
    fwd_stage2_data <= fwd_stage1_data;
    fwd_stage2_user <= fwd_stage1_user;
    fwd_stage2_last <= fwd_stage1_last;
    fwd_stage3_valid <= fwd_stage2_valid;
    fwd_stage3_data <= fwd_stage2_data;
    fwd_stage3_user <= fwd_stage2_user;
    fwd_stage3_last <= fwd_stage2_last;
  end

  assign m_fwd_tvalid = fwd_stage3_valid;
  assign m_fwd_tdata = fwd_stage3_data;
  assign m_fwd_tuser = fwd_stage3_user;
  assign m_fwd_tlast = fwd_stage3_last;

  // COPY FOR THE RE DELAY
  // The RE delay counts PRBs itself, so the PRB field of the tag is not copied.
  re_tag_t stage1_tag;

  assign stage1_tag = fwd_stage1_user[19:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      re_valid <= 1'b0;
    end else begin
      re_valid <= fwd_stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    re_data <= fwd_stage1_data;
    re_slot <= stage1_tag.slot;
    re_symbol <= stage1_tag.symbol;
    re_last <= fwd_stage1_last;
  end

endmodule
