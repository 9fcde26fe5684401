module acq_survey_control (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       epoch,
  input  logic       start,
  input  logic [8:0] epochs,
  input  logic [7:0] lane_enable,
  input  logic [7:0] lane_uncalibrated,
  input  logic [7:0] list_ack,
  input  logic       merge_done,

  output logic       busy,
  output logic [7:0] survey_number,
  output logic       lists_due,
  output logic [7:0] take_part,
  output logic       survey_begin,
  output logic       survey_end,
  output logic       epoch_in_survey
);

  typedef enum logic [1:0] {
    SURVEY_IDLE,
    SURVEY_ARMED,
    SURVEY_RUNNING,
    SURVEY_ENDED
  } survey_state_t;

  survey_state_t survey_state;

  logic [8:0] survey_epochs;
  logic [7:0] epochs_left;
  logic       last_strobe;
  logic       joining;

  assign busy = survey_state != SURVEY_IDLE;
  assign lists_due = survey_state == SURVEY_ENDED;
  assign last_strobe = epoch && epochs_left == 8'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      survey_state <= SURVEY_IDLE;
      survey_number <= 8'd0;
    end else begin
      case (survey_state)
        SURVEY_IDLE: begin
          if (start) begin
            survey_state <= SURVEY_ARMED;
            survey_number <= survey_number + 8'd1;
          end
        end
        SURVEY_ARMED: begin
          if (epoch) begin
            survey_state <= SURVEY_RUNNING;
          end
        end
        SURVEY_RUNNING: begin
          if (last_strobe) begin
            survey_state <= SURVEY_ENDED;
          end
        end
        default: begin
          if (merge_done) begin
            survey_state <= SURVEY_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (survey_state == SURVEY_IDLE && start) begin
      survey_epochs <= epochs;
    end
  end

  always_ff @(posedge clk) begin
    if (survey_state == SURVEY_ARMED) begin
      epochs_left <= 8'(survey_epochs - 9'd1);
    end else if (survey_state == SURVEY_RUNNING && epoch) begin
      epochs_left <= epochs_left - 8'd1;
    end
  end

  // strobe flags, one cycle with the strobe
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      survey_begin <= 1'b0;
      survey_end <= 1'b0;
      epoch_in_survey <= 1'b0;
    end else begin
      survey_begin <= survey_state == SURVEY_ARMED && epoch;
      survey_end <= survey_state == SURVEY_RUNNING && last_strobe;
      epoch_in_survey <= (survey_state == SURVEY_ARMED && epoch)
                      || (survey_state == SURVEY_RUNNING && epoch && !last_strobe);
    end
  end

  // taking part
  // a lane joins when it is enabled at the first strobe or at any time
  // before the last one, and stays in until its list is taken; an
  // uncalibrated lane is out of the survey while its bit is set
  assign joining = (survey_state == SURVEY_ARMED && epoch)
                || (survey_state == SURVEY_RUNNING && !last_strobe);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take_part <= 8'd0;
    end else if (joining) begin
      take_part <= (take_part | lane_enable) & ~list_ack & ~lane_uncalibrated;
    end else begin
      take_part <= take_part & ~list_ack & ~lane_uncalibrated;
    end
  end

endmodule
