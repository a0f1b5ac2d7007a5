// APB registers

module ks_apb_regs #(
  parameter int SLOTS = 4
) (
  input  logic        pclk,
  input  logic        apb_reset_n,
  input  logic        apb_core_reset_n,

  // APB4 slave
  input  logic        apb_psel,
  // The response is registered from psel alone, so penable is not needed.
  // This also completes a transfer whose access phase spans an APB reset.
  // verilator lint_off UNUSEDSIGNAL
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  input  logic [2:0]  apb_pprot,
  // verilator lint_on UNUSEDSIGNAL
  output logic        apb_pready,
  output logic [31:0] apb_prdata,
  output logic        apb_pslverr,

  // Core status, synchronized to pclk
  input  logic        start_ack,
  input  logic        core_busy,
  input  logic        acc_last_error,
  input  logic        key_last_error,

  // Start request and configuration
  output logic        start_req,
  output logic        cfg_size_1024,
  output logic [1:0]  cfg_glwe_dim,
  output logic [9:0]  cfg_out_dim,
  output logic [2:0]  cfg_base_log,
  output logic [3:0]  cfg_levels
);

  localparam logic [9:0] CTRL    = 10'd0;
  localparam logic [9:0] STATUS  = 10'd1;
  localparam logic [9:0] POLY    = 10'd2;
  localparam logic [9:0] OUT_DIM = 10'd3;
  localparam logic [9:0] DECOMP  = 10'd4;
  localparam logic [9:0] ERROR   = 10'd5;
  localparam logic [9:0] INFO    = 10'd6;

  logic        ready;
  logic        slverr;
  logic        busy;
  logic        done;
  logic        started;
  logic        config_error;
  logic        busy_write_error;
  logic        address_error;

  logic        request;
  logic [9:0]  word;
  logic        config_legal;
  logic [4:0]  error_flags;
  logic [31:0] read_data;
  logic        refuse;
  logic        start;
  logic        write_config;
  logic        clear_error;
  logic        set_config;
  logic        set_busy_write;
  logic        set_address;

  // Take the setup phase
  assign request = apb_psel && !ready;
  assign word = apb_paddr[11:2];

  // Check the configuration
  assign config_legal = (cfg_glwe_dim == 2'd1 || (cfg_glwe_dim == 2'd2 && !cfg_size_1024))
                     && cfg_out_dim != 10'd0
                     && cfg_base_log >= 3'd1
                     && cfg_base_log <= 3'd4
                     && cfg_levels >= 4'd1
                     && cfg_levels <= 4'd8;

  assign error_flags = {key_last_error, acc_last_error, address_error, busy_write_error, config_error};

  // Select the read data
  always_comb begin
    case (word)
      STATUS:  read_data = {26'd0, |error_flags, core_busy, !apb_core_reset_n, started, done, busy};
      POLY:    read_data = {22'd0, cfg_glwe_dim, 7'd0, cfg_size_1024};
      OUT_DIM: read_data = {22'd0, cfg_out_dim};
      DECOMP:  read_data = {20'd0, cfg_levels, 5'd0, cfg_base_log};
      ERROR:   read_data = {27'd0, error_flags};
      INFO:    read_data = {28'd0, 4'(SLOTS)};
      default: read_data = 32'd0;
    endcase
  end

  // Decode writes and refusals
  always_comb begin
    refuse = 1'b0;
    start = 1'b0;
    write_config = 1'b0;
    clear_error = 1'b0;
    set_config = 1'b0;
    set_busy_write = 1'b0;
    set_address = 1'b0;

    if (request) begin
      case (word)
        CTRL: begin
          if (apb_pwrite && apb_pstrb[0] && apb_pwdata[0]) begin
            if (!apb_core_reset_n) begin
              refuse = 1'b1;
            end else if (busy) begin
              refuse = 1'b1;
              set_busy_write = 1'b1;
            end else if (!config_legal) begin
              refuse = 1'b1;
              set_config = 1'b1;
            end else begin
              start = 1'b1;
            end
          end
        end

        STATUS, INFO: begin
          refuse = apb_pwrite;
        end

        POLY, OUT_DIM, DECOMP: begin
          if (apb_pwrite) begin
            if (busy) begin
              refuse = 1'b1;
              set_busy_write = 1'b1;
            end else begin
              write_config = 1'b1;
            end
          end
        end

        ERROR: begin
          clear_error = apb_pwrite && apb_pstrb[0];
        end

        default: begin
          refuse = 1'b1;
          set_address = 1'b1;
        end
      endcase
    end
  end

  // Register the response
  always_ff @(posedge pclk) begin
    if (!apb_reset_n) begin
      ready <= 1'b0;
      slverr <= 1'b0;
      apb_prdata <= 32'd0;
    end else begin
      ready <= request;
      slverr <= refuse;
      if (request) begin
        apb_prdata <= read_data;
      end
    end
  end

  // Drop the response in the first cycle of a reset, because the registers
  // only clear on the edge that follows.
  assign apb_pready = ready && apb_reset_n;
  assign apb_pslverr = slverr && apb_reset_n;

  // Store the configuration
  always_ff @(posedge pclk) begin
    if (!apb_reset_n) begin
      cfg_size_1024 <= 1'b0;
      cfg_glwe_dim <= 2'd1;
      cfg_out_dim <= 10'd255;
      cfg_base_log <= 3'd4;
      cfg_levels <= 4'd2;
    end else if (write_config) begin
      if (word == POLY && apb_pstrb[0]) begin
        cfg_size_1024 <= apb_pwdata[0];
      end
      if (word == POLY && apb_pstrb[1]) begin
        cfg_glwe_dim <= apb_pwdata[9:8];
      end
      if (word == OUT_DIM && apb_pstrb[0]) begin
        cfg_out_dim[7:0] <= apb_pwdata[7:0];
      end
      if (word == OUT_DIM && apb_pstrb[1]) begin
        cfg_out_dim[9:8] <= apb_pwdata[9:8];
      end
      if (word == DECOMP && apb_pstrb[0]) begin
        cfg_base_log <= apb_pwdata[2:0];
      end
      if (word == DECOMP && apb_pstrb[1]) begin
        cfg_levels <= apb_pwdata[11:8];
      end
    end
  end

  // Set and clear the APB error flags
  always_ff @(posedge pclk) begin
    if (!apb_reset_n) begin
      config_error <= 1'b0;
      busy_write_error <= 1'b0;
      address_error <= 1'b0;
    end else begin
      config_error <= set_config || (config_error && !(clear_error && apb_pwdata[0]));
      busy_write_error <= set_busy_write || (busy_write_error && !(clear_error && apb_pwdata[1]));
      address_error <= set_address || (address_error && !(clear_error && apb_pwdata[2]));
    end
  end

  // Follow the start handshake
  always_ff @(posedge pclk) begin
    if (!apb_reset_n) begin
      start_req <= 1'b0;
      busy <= 1'b0;
      started <= 1'b0;
      done <= 1'b0;
    end else if (!apb_core_reset_n) begin
      start_req <= 1'b0;
      busy <= 1'b0;
      started <= 1'b0;
    end else if (start) begin
      start_req <= 1'b1;
      busy <= 1'b1;
      done <= 1'b0;
    end else if (start_req && start_ack) begin
      start_req <= 1'b0;
      started <= 1'b1;
    end else if (started && !start_ack && !core_busy) begin
      busy <= 1'b0;
      started <= 1'b0;
      done <= 1'b1;
    end
  end

endmodule
