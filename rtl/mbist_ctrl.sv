// ============================================================================
// mbist_ctrl.sv
// March C- sequencer for the SRAM BIST ports
// ============================================================================

module mbist_ctrl (
    input  logic       clk,
    input  logic       rst_n,

    input  logic       start,
    output logic       active,
    output logic       done,

    output logic       bist_en,
    output logic       bist_men,
    output logic       bist_wen,
    output logic       bist_ren,
    output logic [8:0] bist_addr,
    output logic       bist_wdata_even,
    output logic       bist_wdata_odd,
    output logic       bist_check,
    output logic       bist_expect_even,
    output logic       bist_expect_odd,
    output logic       bist_clear
);

    // ------------------------------------------------------------------------
    // Sequencer state
    // ------------------------------------------------------------------------

    // Elements of March C-, each over all 512 words:
    //   0 up (w0)   1 up (r0, w1)   2 up (r1, w0)
    //   3 down (r0, w1)   4 down (r1, w0)   5 up (r0)
    // The whole test runs once on the solid and once on the checkerboard
    // background.
    typedef enum logic [1:0] {
        IDLE,
        ENTER,
        MARCH,
        LEAVE
    } phase_t;

    phase_t     phase;
    logic [1:0] guard;
    logic       checkerboard;
    logic [2:0] element;
    logic       second;
    logic [8:0] address;

    logic       pair_element;
    logic       descending;
    logic       last_operation;
    logic       last_address;
    logic       last_element;
    logic       operation_read;
    logic       operation_value;

    assign pair_element    = element != 3'd0 && element != 3'd5;
    assign descending      = element == 3'd3 || element == 3'd4;
    assign last_operation  = !pair_element || second;
    assign last_address    = descending ? address == 9'd0 : address == 9'd511;
    assign last_element    = element == 3'd5;
    assign operation_read  = element == 3'd5 || (pair_element && !second);

    // March value: r0 and w1 of elements 1 and 3, r1 and w0 of 2 and 4
    always_comb begin
        case (element)
            3'd1:    operation_value = second;
            3'd2:    operation_value = ~second;
            3'd3:    operation_value = second;
            3'd4:    operation_value = ~second;
            default: operation_value = 1'b0;
        endcase
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase        <= IDLE;
            guard        <= 2'd0;
            checkerboard <= 1'b0;
            element      <= 3'd0;
            second       <= 1'b0;
            address      <= 9'd0;
            active       <= 1'b0;
            done         <= 1'b0;
        end else begin
            case (phase)
                IDLE: begin
                    if (start) begin
                        phase        <= ENTER;
                        guard        <= 2'd0;
                        checkerboard <= 1'b0;
                        element      <= 3'd0;
                        second       <= 1'b0;
                        address      <= 9'd0;
                        active       <= 1'b1;
                    end
                end

                // Done is cleared one cycle after active rises, for the same
                // reason as at the end.
                ENTER: begin
                    guard <= guard + 2'd1;
                    done  <= 1'b0;
                    if (guard == 2'd3) begin
                        phase <= MARCH;
                    end
                end

                MARCH: begin
                    if (!last_operation) begin
                        second <= 1'b1;
                    end else if (!last_address) begin
                        second  <= 1'b0;
                        address <= descending ? address - 9'd1 : address + 9'd1;
                    end else if (!last_element) begin
                        second  <= 1'b0;
                        element <= element + 3'd1;
                        address <= (element == 3'd2 || element == 3'd3) ? 9'd511 : 9'd0;
                    end else if (!checkerboard) begin
                        second       <= 1'b0;
                        element      <= 3'd0;
                        address      <= 9'd0;
                        checkerboard <= 1'b1;
                    end else begin
                        phase <= LEAVE;
                        guard <= 2'd0;
                    end
                end

                // Done rises one cycle before active falls, so that the TAP,
                // which samples both through separate synchronizers, never
                // reads a finished BIST as one that never ran.
                LEAVE: begin
                    guard <= guard + 2'd1;
                    if (guard == 2'd2) begin
                        done <= 1'b1;
                    end
                    if (guard == 2'd3) begin
                        phase  <= IDLE;
                        active <= 1'b0;
                    end
                end

                default: begin
                    phase <= IDLE;
                end
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // BIST bus
    // ------------------------------------------------------------------------

    // The bus is registered once more because it is broadcast to ten macros
    // across the core. The port select changes in the middle of four idle
    // cycles on either side, so both ports' enables are low in the cycle
    // before and the cycle after the change, as the macro requires. On the
    // way out the first two guard cycles also cover the compare of the last
    // read, two cycles behind it.
    logic data_even;

    assign data_even = operation_value ^ checkerboard;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_men         <= 1'b0;
            bist_wen         <= 1'b0;
            bist_ren         <= 1'b0;
            bist_addr        <= 9'd0;
            bist_wdata_even  <= 1'b0;
            bist_wdata_odd   <= 1'b0;
            bist_check       <= 1'b0;
            bist_expect_even <= 1'b0;
            bist_expect_odd  <= 1'b0;
            bist_clear       <= 1'b0;
        end else begin
            bist_clear <= phase == IDLE && start;
            bist_men   <= phase == MARCH;
            bist_wen   <= phase == MARCH && !operation_read;
            bist_ren   <= phase == MARCH && operation_read;
            bist_check <= phase == MARCH && operation_read;
            if (phase == MARCH) begin
                bist_addr <= address;
            end
            if (phase == MARCH && !operation_read) begin
                bist_wdata_even <= data_even;
                bist_wdata_odd  <= operation_value;
            end
            if (phase == MARCH && operation_read) begin
                bist_expect_even <= data_even;
                bist_expect_odd  <= operation_value;
            end
        end
    end

    // The port select has no asynchronous reset and is registered twice, from
    // the state one cycle ahead, so that it changes at the same edges as if
    // it were decoded from the present state. rst_n clears every memory
    // enable at once, in whatever cycle it arrives, and the phase with them;
    // the select then falls at the second clk edge of the reset. Each macro
    // is clocked ahead of the core registers (functional specification,
    // section 14.1), so a macro edge just before the first edge of the reset
    // can still carry an access; the macro edges on both sides of the second
    // edge carry none. With clk stopped the select holds its level, and no
    // edge can start an access.
    logic select_ahead;

    always_ff @(posedge clk) begin
        select_ahead <= (phase == ENTER && guard != 2'd0)
                     || phase == MARCH
                     || (phase == LEAVE && guard == 2'd0);
        bist_en      <= select_ahead;
    end

endmodule
