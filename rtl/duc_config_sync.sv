// Configuration and status crossing

module duc_config_sync
  import duc_pkg::CTRL_RESET;
  import duc_pkg::K_MINUS_1_RESET;
(
  // APB side
  input  logic        apb_clk,
  input  logic        apb_rst_n,
  input  logic        update_request,
  output logic        update_busy,
  input  logic [5:0]  staged_ctrl,
  input  logic [4:0]  staged_k_minus_1,
  input  logic [4:0]  staged_rbd,
  input  logic [31:0] staged_ftw0,
  input  logic [15:0] staged_poff0,
  input  logic [31:0] staged_ftw1,
  input  logic [15:0] staged_poff1,
  input  logic [9:0]  staged_delay0,
  input  logic [9:0]  staged_delay1,
  output logic [5:0]  apb_status,
  output logic [6:0]  apb_events,

  // Core side
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic [5:0]  core_status,
  input  logic [6:0]  core_events,
  output logic [1:0]  ch_enable,
  output logic [1:0]  link_enable,
  output logic        rx_enable,
  output logic        scr_enable,
  output logic [4:0]  k_minus_1,
  output logic [4:0]  rbd,
  output logic [31:0] ftw0,
  output logic [15:0] poff0,
  output logic [31:0] ftw1,
  output logic [15:0] poff1,
  output logic [9:0]  delay0,
  output logic [9:0]  delay1,
  output logic        k_changed,
  output logic        config_loaded
);

  // A receiver takes the data when the request is seen, then loads it only if the request is still seen high on
  // the next three edges. A reset of the sending side that changes the data near the capture edge also drops the
  // request before the last check, so a capture that may be corrupt is dropped and never loaded.
  localparam logic [1:0] CONFIRM_LAST = 2'd2;

  typedef enum logic [1:0] {
    UPDATE_IDLE,
    UPDATE_REQUEST,
    UPDATE_RELEASE
  } update_state_t;

  typedef enum logic [1:0] {
    RECEIVE_IDLE,
    RECEIVE_CONFIRM,
    RECEIVE_ACKNOWLEDGE
  } receive_state_t;

  // Update request on the APB side
  update_state_t update_state;
  logic          config_request;
  logic          config_acknowledge;
  logic          config_acknowledge_sync;
  logic          active_sync;
  logic          reload_pending;
  logic          request_raise;

  duc_sync u_config_acknowledge_sync (
    .clk      (apb_clk),
    .rst_n    (apb_rst_n),
    .async_in (config_acknowledge),
    .sync_out (config_acknowledge_sync)
  );

  // Raise the request only to an active core, after a stale acknowledge has gone
  // Both synchronizers restart with an APB reset, so the acknowledge is a true sample by the time the active flag
  // is seen high.
  assign request_raise = (update_state == UPDATE_REQUEST) && !config_request && !config_acknowledge_sync && active_sync;

  // Reload after an APB reset and after every core reset
  // Every request carries all staged words, so any request raised to an active core serves as the reload.
  always_ff @(posedge apb_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      reload_pending <= 1'b1;
    end else if (!active_sync) begin
      reload_pending <= 1'b1;
    end else if (request_raise) begin
      reload_pending <= 1'b0;
    end
  end

  // Step the update handshake
  always_ff @(posedge apb_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      update_state <= UPDATE_IDLE;
      config_request <= 1'b0;
    end else begin
      case (update_state)
        UPDATE_IDLE: begin
          if (update_request || reload_pending) begin
            update_state <= UPDATE_REQUEST;
          end
        end
        UPDATE_REQUEST: begin
          if (request_raise) begin
            config_request <= 1'b1;
          end else if (config_request && config_acknowledge_sync) begin
            config_request <= 1'b0;
            update_state <= UPDATE_RELEASE;
          end
        end
        default: begin
          if (!config_acknowledge_sync) begin
            update_state <= UPDATE_IDLE;
          end
        end
      endcase
    end
  end

  assign update_busy = (update_state != UPDATE_IDLE) || reload_pending;

  // Shadow load on the core side
  receive_state_t config_state;
  logic [1:0]     config_confirm_count;
  logic           config_request_sync;
  logic [5:0]     held_ctrl;
  logic [4:0]     held_k_minus_1;
  logic [4:0]     held_rbd;
  logic [31:0]    held_ftw0;
  logic [15:0]    held_poff0;
  logic [31:0]    held_ftw1;
  logic [15:0]    held_poff1;
  logic [9:0]     held_delay0;
  logic [9:0]     held_delay1;
  logic           config_commit;

  duc_sync u_config_request_sync (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .async_in (config_request),
    .sync_out (config_request_sync)
  );

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      config_state <= RECEIVE_IDLE;
      config_confirm_count <= '0;
      config_acknowledge <= 1'b0;
    end else begin
      case (config_state)
        RECEIVE_IDLE: begin
          if (config_request_sync) begin
            config_state <= RECEIVE_CONFIRM;
            config_confirm_count <= '0;
          end
        end
        RECEIVE_CONFIRM: begin
          if (!config_request_sync) begin
            config_state <= RECEIVE_IDLE;
          end else if (config_confirm_count == CONFIRM_LAST) begin
            config_state <= RECEIVE_ACKNOWLEDGE;
            config_acknowledge <= 1'b1;
          end else begin
            config_confirm_count <= config_confirm_count + 2'd1;
          end
        end
        default: begin
          if (!config_request_sync) begin
            config_state <= RECEIVE_IDLE;
            config_acknowledge <= 1'b0;
          end
        end
      endcase
    end
  end

  assign config_commit = (config_state == RECEIVE_CONFIRM) && config_request_sync && (config_confirm_count == CONFIRM_LAST);

  // Capture the staging registers
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      held_ctrl <= CTRL_RESET;
      held_k_minus_1 <= K_MINUS_1_RESET;
      held_rbd <= '0;
      held_ftw0 <= '0;
      held_poff0 <= '0;
      held_ftw1 <= '0;
      held_poff1 <= '0;
      held_delay0 <= '0;
      held_delay1 <= '0;
    end else if ((config_state == RECEIVE_IDLE) && config_request_sync) begin
      held_ctrl <= staged_ctrl;
      held_k_minus_1 <= staged_k_minus_1;
      held_rbd <= staged_rbd;
      held_ftw0 <= staged_ftw0;
      held_poff0 <= staged_poff0;
      held_ftw1 <= staged_ftw1;
      held_poff1 <= staged_poff1;
      held_delay0 <= staged_delay0;
      held_delay1 <= staged_delay1;
    end
  end

  // Load every shadow register in one cycle
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ch_enable <= CTRL_RESET[1:0];
      link_enable <= CTRL_RESET[3:2];
      rx_enable <= CTRL_RESET[4];
      scr_enable <= CTRL_RESET[5];
      k_minus_1 <= K_MINUS_1_RESET;
      rbd <= '0;
      ftw0 <= '0;
      poff0 <= '0;
      ftw1 <= '0;
      poff1 <= '0;
      delay0 <= '0;
      delay1 <= '0;
      k_changed <= 1'b0;
    end else begin
      k_changed <= config_commit && (held_k_minus_1 != k_minus_1);
      if (config_commit) begin
        ch_enable <= held_ctrl[1:0];
        link_enable <= held_ctrl[3:2];
        rx_enable <= held_ctrl[4];
        scr_enable <= held_ctrl[5];
        k_minus_1 <= held_k_minus_1;
        rbd <= held_rbd;
        ftw0 <= held_ftw0;
        poff0 <= held_poff0;
        ftw1 <= held_ftw1;
        poff1 <= held_poff1;
        delay0 <= held_delay0;
        delay1 <= held_delay1;
      end
    end
  end

  // Mark the core active some time after its reset
  // The event toggles fall and the status request drops when the core is reset. The core stays inactive for
  // 16 cycles, longer than three APB cycles, so that the APB side sees every core reset: it ignores toggle changes
  // unless it has seen the core active throughout, and no new status request follows a reset too closely.
  localparam int HOLDOFF_WIDTH = 4;

  logic [HOLDOFF_WIDTH-1:0] holdoff_count;
  logic                     core_active;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      holdoff_count <= '0;
      core_active <= 1'b0;
    end else begin
      if (holdoff_count != '1) begin
        holdoff_count <= holdoff_count + 1'b1;
      end
      core_active <= (holdoff_count == '1);
    end
  end

  // Mark the first load after the hold-off
  // A request that was raised before the APB side saw the core reset is captured well inside the hold-off, so only
  // the reload that follows the reset sets the flag.
  logic capture_active;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      capture_active <= 1'b0;
    end else if ((config_state == RECEIVE_IDLE) && config_request_sync) begin
      capture_active <= core_active;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      config_loaded <= 1'b0;
    end else if (config_commit && capture_active) begin
      config_loaded <= 1'b1;
    end
  end

  // Status request on the core side
  logic       status_request;
  logic       status_acknowledge;
  logic       status_acknowledge_sync;
  logic [5:0] status_sample;

  duc_sync u_status_acknowledge_sync (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .async_in (status_acknowledge),
    .sync_out (status_acknowledge_sync)
  );

  // Sample the status whenever the previous handshake has closed
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      status_request <= 1'b0;
      status_sample <= '0;
    end else if (!status_request && !status_acknowledge_sync && core_active) begin
      status_request <= 1'b1;
      status_sample <= core_status;
    end else if (status_request && status_acknowledge_sync) begin
      status_request <= 1'b0;
    end
  end

  // Status load on the APB side
  receive_state_t status_state;
  logic [1:0]     status_confirm_count;
  logic           status_request_sync;
  logic [5:0]     status_held;

  duc_sync u_status_request_sync (
    .clk      (apb_clk),
    .rst_n    (apb_rst_n),
    .async_in (status_request),
    .sync_out (status_request_sync)
  );

  always_ff @(posedge apb_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      status_state <= RECEIVE_IDLE;
      status_confirm_count <= '0;
      status_acknowledge <= 1'b0;
      status_held <= '0;
      apb_status <= '0;
    end else begin
      case (status_state)
        RECEIVE_IDLE: begin
          if (status_request_sync) begin
            status_state <= RECEIVE_CONFIRM;
            status_confirm_count <= '0;
            status_held <= status_sample;
          end
        end
        RECEIVE_CONFIRM: begin
          if (!status_request_sync) begin
            status_state <= RECEIVE_IDLE;
          end else if (status_confirm_count == CONFIRM_LAST) begin
            status_state <= RECEIVE_ACKNOWLEDGE;
            status_acknowledge <= 1'b1;
            apb_status <= status_held;
          end else begin
            status_confirm_count <= status_confirm_count + 2'd1;
          end
        end
        default: begin
          if (!status_request_sync) begin
            status_state <= RECEIVE_IDLE;
            status_acknowledge <= 1'b0;
          end
        end
      endcase
    end
  end

  // Toggle once per event
  logic [6:0] event_toggles;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      event_toggles <= '0;
    end else if (core_active) begin
      event_toggles <= event_toggles ^ core_events;
    end
  end

  // Detect toggle changes on the APB side
  logic [6:0] toggles_sync;
  logic [6:0] toggles_delayed;
  logic [6:0] toggles_previous;
  logic [1:0] active_delayed;
  logic       events_trusted;

  duc_sync #(
    .WIDTH (8)
  ) u_event_sync (
    .clk      (apb_clk),
    .rst_n    (apb_rst_n),
    .async_in ({core_active, event_toggles}),
    .sync_out ({active_sync, toggles_sync})
  );

  // Compare one stage late so that a toggle that falls at a core reset is always seen with the inactive flag
  assign events_trusted = active_sync && (active_delayed == 2'b11);

  always_ff @(posedge apb_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      toggles_delayed <= '0;
      toggles_previous <= '0;
      active_delayed <= '0;
      apb_events <= '0;
    end else begin
      toggles_delayed <= toggles_sync;
      toggles_previous <= toggles_delayed;
      active_delayed <= {active_delayed[0], active_sync};
      apb_events <= events_trusted ? (toggles_delayed ^ toggles_previous) : '0;
    end
  end

endmodule
