// Register port

module ra_reg_port #(
  parameter int TRACKER_ENTRIES = 128
) (
  // Register-port clock and resets
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,

  // Register access
  input  logic        reg_req,
  output logic        reg_ack,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,

  // Agent clock and resets
  input  logic        agent_clk,
  input  logic        agent_rst_n,
  input  logic        agent_cfg_rst_n,

  // Agent configuration, status and errors
  output logic [7:0]  cfg_read_credits,
  output logic [7:0]  cfg_copyback_credits,
  output logic [7:0]  cfg_tracker_cap,
  input  logic        status_session_open,
  input  logic        status_link_reset,
  input  logic [7:0]  status_entries_in_use,
  input  logic        home_error,
  input  logic        read_error,
  input  logic        fabric_error,

  // Link clock, resets and errors
  input  logic        link_clk,
  input  logic        link_rst_n,
  input  logic        link_cfg_rst_n,
  input  logic        link_error
);

  // Register map
  localparam logic [7:0] ADDR_ID               = 8'h00;
  localparam logic [7:0] ADDR_READ_CREDITS     = 8'h04;
  localparam logic [7:0] ADDR_COPYBACK_CREDITS = 8'h08;
  localparam logic [7:0] ADDR_TRACKER_CAP      = 8'h0C;
  localparam logic [7:0] ADDR_STATUS           = 8'h10;
  localparam logic [7:0] ADDR_HOME_ERRORS      = 8'h14;
  localparam logic [7:0] ADDR_READ_ERRORS      = 8'h18;
  localparam logic [7:0] ADDR_FABRIC_ERRORS    = 8'h1C;
  localparam logic [7:0] ADDR_LINK_ERRORS      = 8'h20;

  localparam logic [31:0] ID_VALUE = 32'h5652_0001;
  localparam logic [7:0] CREDITS_RESET = 8'd64;
  localparam logic [7:0] CREDITS_MAX = 8'd128;
  localparam logic [7:0] CAP_MAX = 8'(TRACKER_ENTRIES);

  // Agent-side registers, by reg_addr[3:2]
  localparam logic [1:0] SELECT_STATUS = 2'd0;
  localparam logic [1:0] SELECT_HOME   = 2'd1;
  localparam logic [1:0] SELECT_READ   = 2'd2;
  localparam logic [1:0] SELECT_FABRIC = 2'd3;

  typedef enum logic [1:0] {
    ACCESS_IDLE,
    ACCESS_AGENT,
    ACCESS_LINK,
    ACCESS_DONE
  } access_state_e;

  function automatic logic [7:0] clamp(input logic [31:0] value, input logic [7:0] limit);
    if (value == 32'd0) begin
      return 8'd1;
    end else if (value > {24'd0, limit}) begin
      return limit;
    end else begin
      return value[7:0];
    end
  endfunction

  access_state_e access_state;
  logic        access_write;
  logic        ack;
  logic [7:0]  read_credits;
  logic [7:0]  copyback_credits;
  logic [7:0]  tracker_cap;

  logic        is_id;
  logic        is_read_credits;
  logic        is_copyback_credits;
  logic        is_tracker_cap;
  logic        is_config;
  logic        is_agent_register;
  logic        is_agent_access;
  logic        is_link_access;
  logic [31:0] local_read_data;

  logic        agent_request;
  logic        agent_clear;
  logic [1:0]  agent_select;
  logic        agent_ack_cfg;
  logic        agent_busy;
  logic        agent_start;

  logic        link_request;
  logic        link_clear;
  logic        link_ack_cfg;
  logic        link_busy;
  logic        link_start;

  logic [31:0] agent_snapshot;
  logic [31:0] link_snapshot;

  logic        agent_request_sync;
  logic        agent_ack;
  logic        agent_take;
  logic        clear_home;
  logic        clear_read;
  logic        clear_fabric;
  logic [31:0] home_errors;
  logic [31:0] read_errors;
  logic [31:0] fabric_errors;
  logic [31:0] status_word;

  logic        link_request_sync;
  logic        link_ack;
  logic        link_take;
  logic        clear_link;
  logic [31:0] link_errors;

  // Decode the address
  assign is_id = (reg_addr == ADDR_ID);
  assign is_read_credits = (reg_addr == ADDR_READ_CREDITS);
  assign is_copyback_credits = (reg_addr == ADDR_COPYBACK_CREDITS);
  assign is_tracker_cap = (reg_addr == ADDR_TRACKER_CAP);
  assign is_config = is_read_credits || is_copyback_credits || is_tracker_cap;
  assign is_agent_register = (reg_addr == ADDR_STATUS) || (reg_addr == ADDR_HOME_ERRORS) || (reg_addr == ADDR_READ_ERRORS) || (reg_addr == ADDR_FABRIC_ERRORS);
  assign is_agent_access = is_config ? reg_write : (is_agent_register && !(reg_write && reg_addr == ADDR_STATUS));
  assign is_link_access = (reg_addr == ADDR_LINK_ERRORS);

  always_comb begin
    local_read_data = 32'd0;
    if (!reg_write) begin
      if (is_id) begin
        local_read_data = ID_VALUE;
      end else if (is_read_credits) begin
        local_read_data = {24'd0, read_credits};
      end else if (is_copyback_credits) begin
        local_read_data = {24'd0, copyback_credits};
      end else if (is_tracker_cap) begin
        local_read_data = {24'd0, tracker_cap};
      end
    end
  end

  // Start a crossing from the idle state. The crossings are reset by the
  // register-port reset alone, so they answer while the agent or link
  // domain is in reset, and the configuration registers change only as a
  // request starts, so the agent side always samples settled values.
  assign agent_busy = (agent_request != agent_ack_cfg);
  assign link_busy = (link_request != link_ack_cfg);
  assign agent_start = (access_state == ACCESS_IDLE) && reg_req && is_agent_access;
  assign link_start = (access_state == ACCESS_IDLE) && reg_req && is_link_access;

  // Drop reg_ack from the first instant of a reset
  assign reg_ack = cfg_rst_n && ack;

  // Run the access
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      access_state     <= ACCESS_IDLE;
      access_write     <= 1'b0;
      ack              <= 1'b0;
      reg_rdata        <= 32'd0;
      read_credits     <= CREDITS_RESET;
      copyback_credits <= CREDITS_RESET;
      tracker_cap      <= CAP_MAX;
    end else begin
      case (access_state)
        ACCESS_IDLE: begin
          if (reg_req) begin
            access_write <= reg_write;
            if (is_agent_access) begin
              if (reg_write && is_read_credits) begin
                read_credits <= clamp(reg_wdata, CREDITS_MAX);
              end
              if (reg_write && is_copyback_credits) begin
                copyback_credits <= clamp(reg_wdata, CREDITS_MAX);
              end
              if (reg_write && is_tracker_cap) begin
                tracker_cap <= clamp(reg_wdata, CAP_MAX);
              end
              access_state <= ACCESS_AGENT;
            end else if (is_link_access) begin
              access_state <= ACCESS_LINK;
            end else begin
              reg_rdata    <= local_read_data;
              ack          <= 1'b1;
              access_state <= ACCESS_DONE;
            end
          end
        end

        ACCESS_AGENT: begin
          if (!agent_busy) begin
            reg_rdata    <= access_write ? 32'd0 : agent_snapshot;
            ack          <= 1'b1;
            access_state <= ACCESS_DONE;
          end
        end

        ACCESS_LINK: begin
          if (!link_busy) begin
            reg_rdata    <= access_write ? 32'd0 : link_snapshot;
            ack          <= 1'b1;
            access_state <= ACCESS_DONE;
          end
        end

        ACCESS_DONE: begin
          if (!reg_req) begin
            ack          <= 1'b0;
            access_state <= ACCESS_IDLE;
          end
        end

        default: begin
          access_state <= ACCESS_IDLE;
        end
      endcase
    end
  end

  // Request the agent side
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      agent_request <= 1'b0;
      agent_clear   <= 1'b0;
      agent_select  <= SELECT_STATUS;
    end else if (agent_start) begin
      agent_request <= !agent_request;
      agent_clear   <= reg_write && !is_config;
      agent_select  <= reg_addr[3:2];
    end
  end

  ra_sync #(
    .STAGES (2),
    .WIDTH  (1)
  ) u_agent_ack_sync (
    .clk   (cfg_clk),
    .rst_n (cfg_rst_n),
    .d     (agent_ack),
    .q     (agent_ack_cfg)
  );

  // Request the link side
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      link_request <= 1'b0;
      link_clear   <= 1'b0;
    end else if (link_start) begin
      link_request <= !link_request;
      link_clear   <= reg_write;
    end
  end

  ra_sync #(
    .STAGES (2),
    .WIDTH  (1)
  ) u_link_ack_sync (
    .clk   (cfg_clk),
    .rst_n (cfg_rst_n),
    .d     (link_ack),
    .q     (link_ack_cfg)
  );

  // Agent side
  ra_sync #(
    .STAGES (2),
    .WIDTH  (1)
  ) u_agent_request_sync (
    .clk   (agent_clk),
    .rst_n (agent_cfg_rst_n),
    .d     (agent_request),
    .q     (agent_request_sync)
  );

  // Take each request once its toggle has crossed. The command and the
  // register values were settled before the toggle, so they are taken
  // directly.
  assign agent_take = (agent_request_sync != agent_ack);
  assign clear_home = agent_take && agent_clear && (agent_select == SELECT_HOME);
  assign clear_read = agent_take && agent_clear && (agent_select == SELECT_READ);
  assign clear_fabric = agent_take && agent_clear && (agent_select == SELECT_FABRIC);
  assign status_word = {15'd0, status_link_reset, status_entries_in_use, 7'd0, status_session_open};

  always_ff @(posedge agent_clk) begin
    if (!agent_cfg_rst_n) begin
      agent_ack      <= 1'b0;
      agent_snapshot <= 32'd0;
    end else if (agent_take) begin
      agent_ack      <= agent_request_sync;
      case (agent_select)
        SELECT_STATUS: agent_snapshot <= status_word;
        SELECT_HOME:   agent_snapshot <= home_errors;
        SELECT_READ:   agent_snapshot <= read_errors;
        default:       agent_snapshot <= fabric_errors;
      endcase
    end
  end

  // Keep the configuration through an agent reset, since the registers
  // keep their values. Only a register-port reset returns it to the reset
  // values, together with the registers.
  always_ff @(posedge agent_clk) begin
    if (!agent_cfg_rst_n) begin
      cfg_read_credits     <= CREDITS_RESET;
      cfg_copyback_credits <= CREDITS_RESET;
      cfg_tracker_cap      <= CAP_MAX;
    end else if (agent_take) begin
      cfg_read_credits     <= read_credits;
      cfg_copyback_credits <= copyback_credits;
      cfg_tracker_cap      <= tracker_cap;
    end
  end

  // Count errors, stopping at all ones. A pulse in the cycle of a clear
  // is kept.
  always_ff @(posedge agent_clk) begin
    if (!agent_rst_n) begin
      home_errors <= 32'd0;
    end else if (clear_home) begin
      home_errors <= {31'd0, home_error};
    end else if (home_error && home_errors != '1) begin
      home_errors <= home_errors + 1'b1;
    end
  end

  always_ff @(posedge agent_clk) begin
    if (!agent_rst_n) begin
      read_errors <= 32'd0;
    end else if (clear_read) begin
      read_errors <= {31'd0, read_error};
    end else if (read_error && read_errors != '1) begin
      read_errors <= read_errors + 1'b1;
    end
  end

  always_ff @(posedge agent_clk) begin
    if (!agent_rst_n) begin
      fabric_errors <= 32'd0;
    end else if (clear_fabric) begin
      fabric_errors <= {31'd0, fabric_error};
    end else if (fabric_error && fabric_errors != '1) begin
      fabric_errors <= fabric_errors + 1'b1;
    end
  end

  // Link side
  ra_sync #(
    .STAGES (2),
    .WIDTH  (1)
  ) u_link_request_sync (
    .clk   (link_clk),
    .rst_n (link_cfg_rst_n),
    .d     (link_request),
    .q     (link_request_sync)
  );

  assign link_take = (link_request_sync != link_ack);
  assign clear_link = link_take && link_clear;

  always_ff @(posedge link_clk) begin
    if (!link_cfg_rst_n) begin
      link_ack      <= 1'b0;
      link_snapshot <= 32'd0;
    end else if (link_take) begin
      link_ack      <= link_request_sync;
      link_snapshot <= link_errors;
    end
  end

  always_ff @(posedge link_clk) begin
    if (!link_rst_n) begin
      link_errors <= 32'd0;
    end else if (clear_link) begin
      link_errors <= {31'd0, link_error};
    end else if (link_error && link_errors != '1) begin
      link_errors <= link_errors + 1'b1;
    end
  end

  // Check the size
  initial begin
    assert (TRACKER_ENTRIES >= 1 && TRACKER_ENTRIES <= 255);
  end

endmodule
