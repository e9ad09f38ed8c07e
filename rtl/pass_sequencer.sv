// Pass sequencer: job and pass control, slot and spectrum ownership.
module pass_sequencer (
  input  logic        clk,
  input  logic        rst,
  input  logic        core_rst,                // chip reset alone

  // ingest
  input  logic        pair_done,
  input  logic        pair_slot,
  input  logic [15:0] pair_tag,
  input  logic        pair_select,
  input  logic        fill_busy,
  input  logic        fill_slot,
  output logic [1:0]  slot_free,
  output logic        rotation_block,

  // pass stream
  output logic        issue_valid,
  output logic [2:0]  issue_pass,
  output logic [11:0] issue_pos,
  output logic        issue_slot,
  output logic        issue_maps,
  output logic [5:0]  phase,

  // verifier
  output logic        ver_start,
  output logic        ver_slot,
  output logic [15:0] ver_tag,
  input  logic        ver_busy,

  // log-polar unit
  output logic        lp_start,
  output logic        lp_slot,
  input  logic        lp_busy,

  // peak unit
  input  logic        peak_done,
  input  logic        rotation_pending,
  input  logic        rotation_taken,
  output logic [15:0] peak_tag,

  output logic [4:0]  status
);

  typedef enum logic [2:0] {
    IDLE,       // no job
    RUN,        // issuing pass `pass`
    DRAIN,      // waiting to start pass 5 or 6
    MAP_WAIT,   // selected pair after pass 4, waiting for the other slot
    MAP_RUN     // log-polar unit running
  } state_t;

  typedef enum logic [1:0] {
    FREE,
    WAITING,    // full, waiting for the pipeline
    ACTIVE,     // in the pipeline or being verified
    MAPS        // holds the maps until their pass 2 ends
  } slot_state_t;

  state_t      state;
  logic [2:0]  pass;
  logic [11:0] pos;
  logic        drain;                    // one more boundary to wait

  logic        job_slot;
  logic [15:0] job_tag;
  logic        job_select;
  logic        job_maps;
  logic        final_maps;               // job of the last pass 6

  slot_state_t slot_state [2];
  logic [15:0] slot_tag [2];
  logic        slot_select [2];
  logic        head;                     // older of two waiting slots

  logic        verifying;
  logic        ver_armed;
  logic        lp_armed;
  logic        rotation_job;

  logic        boundary;
  logic        pass_end;
  logic [1:0]  waiting;
  logic        next_slot;
  logic        take;
  logic        maps_next;
  logic        start_pass6;
  logic        other_open;
  logic        start_maps;
  logic        lp_finished;
  logic        verify_end;
  logic        maps_freed;

  // PHASE
  // Only the chip reset clears the phase, because the FFT index runs from it
  // and must keep counting while a soft reset drains the pipeline.
  always_ff @(posedge clk) begin
    if (core_rst)
      phase <= '0;
    else
      phase <= phase + 6'd1;
  end

  assign boundary = phase == 6'd63;
  assign pass_end = state == RUN && pos == 12'd4095;

  // JOB CHOICE
  // A tile pair's pass 6 end is followed by its maps when it was selected,
  // else by the older waiting pair.
  assign waiting[0] = slot_state[0] == WAITING;
  assign waiting[1] = slot_state[1] == WAITING;
  assign next_slot = waiting[head] ? head : !head;
  assign maps_next = job_select && !job_maps;
  assign take = boundary && waiting != 2'b00
    && (state == IDLE || (pass_end && pass == 3'd6 && !maps_next));

  assign start_pass6 = state == DRAIN && pass == 3'd6 && boundary && !drain
    && !verifying && !rotation_pending;

  assign other_open = slot_state[!job_slot] == FREE && !(fill_busy && fill_slot == !job_slot);
  assign start_maps = state == MAP_WAIT && boundary && !drain && other_open;
  assign lp_finished = state == MAP_RUN && lp_armed && !lp_busy;

  assign verify_end = verifying && ver_armed && !ver_busy;
  assign maps_freed = pass_end && pass == 3'd2 && job_maps;

  // PASSES
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      pass <= 3'd1;
      pos <= '0;
      drain <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (take) begin
            state <= RUN;
            pass <= 3'd1;
            pos <= '0;
          end
        end

        RUN: begin
          pos <= pos + 12'd1;
          if (pass_end) begin
            case (pass)
              3'd4: begin
                if (maps_next) begin
                  state <= MAP_WAIT;
                  drain <= 1'b1;
                end else begin
                  pass <= 3'd5;
                end
              end
              3'd5: begin
                state <= DRAIN;
                pass <= 3'd6;
                drain <= 1'b1;
              end
              3'd6: begin
                pass <= 3'd1;
                if (!maps_next && !take)
                  state <= IDLE;
              end
              default: pass <= pass + 3'd1;
            endcase
          end
        end

        // The last write of a pass lands 122 cycles after its last read,
        // so the next pass or the log-polar unit waits two boundaries.
        DRAIN: begin
          if (boundary)
            drain <= 1'b0;
          if (pass == 3'd5 ? boundary : start_pass6) begin
            state <= RUN;
            pos <= '0;
          end
        end

        MAP_WAIT: begin
          if (boundary)
            drain <= 1'b0;
          if (start_maps)
            state <= MAP_RUN;
        end

        MAP_RUN: begin
          if (lp_finished) begin
            state <= DRAIN;
            pass <= 3'd5;
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

  // JOB
  always_ff @(posedge clk) begin
    if (rst) begin
      job_slot <= 1'b0;
      job_tag <= '0;
      job_select <= 1'b0;
      job_maps <= 1'b0;
    end else if (take) begin
      job_slot <= next_slot;
      job_tag <= slot_tag[next_slot];
      job_select <= slot_select[next_slot];
      job_maps <= 1'b0;
    end else if (pass_end && pass == 3'd6 && maps_next) begin
      job_slot <= lp_slot;
      job_select <= 1'b0;
      job_maps <= 1'b1;
    end
  end

  // Held for the verifier and the peak unit until the next pass 6.
  always_ff @(posedge clk) begin
    if (rst) begin
      ver_slot <= 1'b0;
      ver_tag <= '0;
      final_maps <= 1'b0;
    end else if (start_pass6) begin
      ver_slot <= job_slot;
      ver_tag <= job_tag;
      final_maps <= job_maps;
    end
  end

  assign peak_tag = ver_tag;

  // SLOTS
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_state[0] <= FREE;
      slot_state[1] <= FREE;
      head <= 1'b0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (pair_done && pair_slot == 1'(s))
          slot_state[s] <= WAITING;
        else if (take && next_slot == 1'(s))
          slot_state[s] <= ACTIVE;
        else if (start_maps && job_slot != 1'(s))
          slot_state[s] <= MAPS;
        else if ((verify_end && ver_slot == 1'(s)) || (maps_freed && job_slot == 1'(s)))
          slot_state[s] <= FREE;
      end

      if (pair_done)
        head <= (waiting[!pair_slot] && !(take && next_slot == !pair_slot)) ? !pair_slot : pair_slot;
      else if (take)
        head <= !next_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (pair_done) begin
      slot_tag[pair_slot] <= pair_tag;
      slot_select[pair_slot] <= pair_select;
    end
  end

  assign slot_free[0] = slot_state[0] == FREE;
  assign slot_free[1] = slot_state[1] == FREE;

  // ROTATION JOB
  // The ingest takes no new pair from a selected pair's completion until its
  // maps have been read by pass 2.
  always_ff @(posedge clk) begin
    if (rst) begin
      rotation_block <= 1'b0;
      rotation_job <= 1'b0;
    end else begin
      if (pair_done && pair_select)
        rotation_block <= 1'b1;
      else if (maps_freed)
        rotation_block <= 1'b0;

      if (pair_done && pair_select)
        rotation_job <= 1'b1;
      else if (rotation_taken)
        rotation_job <= 1'b0;
    end
  end

  // LOG-POLAR UNIT
  always_ff @(posedge clk) begin
    if (rst) begin
      lp_start <= 1'b0;
      lp_armed <= 1'b0;
      lp_slot <= 1'b0;
    end else begin
      lp_start <= start_maps;
      lp_armed <= state == MAP_RUN && !start_maps && !lp_start;
      if (start_maps)
        lp_slot <= !job_slot;
    end
  end

  // VERIFIER
  // The verifier starts when the peak unit has taken the last sample of a
  // tile pair's pass 6, and frees the slot when it has gone idle again.
  always_ff @(posedge clk) begin
    if (rst) begin
      ver_start <= 1'b0;
      verifying <= 1'b0;
      ver_armed <= 1'b0;
    end else begin
      ver_start <= peak_done && !final_maps;
      ver_armed <= verifying && !ver_start;
      if (peak_done && !final_maps)
        verifying <= 1'b1;
      else if (verify_end)
        verifying <= 1'b0;
    end
  end

  // STATUS
  assign issue_valid = state == RUN;
  assign issue_pass = pass;
  assign issue_pos = pos;
  assign issue_slot = job_slot;
  assign issue_maps = job_maps;

  assign status = {rotation_job, verifying, state != IDLE, !slot_free[1], !slot_free[0]};

  // CHECKS
  always_ff @(posedge clk) begin
    if (!rst) begin
      if (state == RUN)
        assert (pos[5:0] == phase);
      assert (waiting != 2'b11 || slot_state[head] == WAITING);
      if (pair_done)
        assert (slot_state[pair_slot] == FREE);
      if (peak_done && !final_maps)
        assert (!verifying);
      if (verifying && state == RUN && pass <= 3'd2)
        assert (ver_slot != job_slot);
    end
  end

endmodule
