// Ingress unit

module noosa_ingress #(
  parameter int CONNECTIONS = 16,
  localparam int CW         = $clog2(CONNECTIONS)
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      partner_up,

  input  logic                      rx_valid,
  input  logic [63:0]               rx_data,
  input  logic [7:0]                rx_ctrl,

  input  logic [2*CONNECTIONS-1:0]  conn_state,
  input  logic [10*CONNECTIONS-1:0] conn_tag,
  input  logic [CONNECTIONS-1:0]    conn_credit,

  output logic                      arrival_valid,
  output logic                      arrival_eoc,
  output logic                      arrival_drop,
  output logic [CW-1:0]             arrival_conn,
  output logic [9:0]                arrival_tag,
  output logic [3:0]                arrival_length,
  output logic [63:0]               arrival_word0,
  output logic [63:0]               arrival_word1,
  output logic                      config_packet,
  output logic                      config_taken,

  output logic                      cfg_up_valid,
  output logic [31:0]               cfg_up_data,
  input  logic                      cfg_up_ack,

  output logic                      count_bad,
  output logic                      count_unknown,
  output logic                      count_rx
);

  localparam logic [1:0] OPEN = 2'd2;

  // Register link words
  logic        word_valid;
  logic [63:0] word_data;
  logic [7:0]  word_ctrl;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= rx_valid;
    end
  end

  always_ff @(posedge clk) begin
    word_data <= rx_data;
    word_ctrl <= rx_ctrl;
  end

  // Frame by count
  logic        word_accept;
  logic        second_word;
  logic        packet_done;
  logic [63:0] first_data;
  logic [7:0]  first_ctrl;

  assign word_accept = word_valid && partner_up;
  assign packet_done = word_accept && second_word;

  always_ff @(posedge clk) begin
    if (!rst_n || !partner_up) begin
      second_word <= 1'b0;
    end else if (word_accept) begin
      second_word <= !second_word;
    end
  end

  always_ff @(posedge clk) begin
    if (word_accept && !second_word) begin
      first_data <= word_data;
      first_ctrl <= word_ctrl;
    end
  end

  // Check control bytes and look up the tag
  logic [1:0]             kind;
  logic [9:0]             tag;
  logic                   config_tag;
  logic                   malformed;
  logic [CONNECTIONS-1:0] credited;
  logic                   credit_hit;
  logic [CW-1:0]          hit_conn;

  assign kind       = first_ctrl[7:6];
  assign tag        = {first_ctrl[1:0], word_ctrl};
  assign config_tag = &tag;
  assign malformed  = kind[1] || (config_tag && kind[0]);

  always_comb begin
    hit_conn = '0;
    for (int i = 0; i < CONNECTIONS; i++) begin
      credited[i] = conn_state[2*i +: 2] == OPEN && conn_tag[10*i +: 10] == tag && conn_credit[i];
      if (credited[i]) begin
        hit_conn = hit_conn | CW'(i);
      end
    end
  end

  assign credit_hit   = |credited;

  // Hand the packet to the queue manager
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrival_valid <= 1'b0;
      arrival_drop <= 1'b0;
      arrival_conn <= '0;
      arrival_eoc <= 1'b0;
      arrival_tag <= '0;
      arrival_length <= '0;
    end else begin
      arrival_valid <= packet_done && !config_tag && !malformed && credit_hit;
      arrival_drop <= packet_done && !config_tag && malformed && credit_hit;
      if (packet_done && !config_tag && credit_hit) begin
        arrival_conn <= hit_conn;
        arrival_eoc <= kind[0];
        arrival_tag <= tag;
        arrival_length <= first_ctrl[5:2];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (packet_done && !config_tag && credit_hit) begin
      arrival_word0 <= first_data;
      arrival_word1 <= word_data;
    end
  end

  // Divert configuration packets
  logic config_load;

  assign config_load = packet_done && config_tag && !malformed && !cfg_up_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_up_valid <= 1'b0;
      cfg_up_data <= '0;
      config_packet <= 1'b0;
      config_taken <= 1'b0;
    end else begin
      config_packet <= packet_done && config_tag;
      config_taken <= config_load;
      if (config_load) begin
        cfg_up_valid <= 1'b1;
        cfg_up_data <= first_data[31:0];
      end else if (cfg_up_ack) begin
        cfg_up_valid <= 1'b0;
      end
    end
  end

  // Count packets
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_bad <= 1'b0;
      count_unknown <= 1'b0;
      count_rx <= 1'b0;
    end else begin
      count_bad <= packet_done && malformed;
      count_unknown <= packet_done && !malformed && !config_tag && !credit_hit;
      count_rx <= packet_done;
    end
  end

endmodule
