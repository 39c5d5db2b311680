// Result FIFO and output skid buffer

module vtie_result_port (
    input  logic        clk,
    input  logic        rst_n,

    // stream words, cycle 5
    input  logic        result_valid,
    input  logic [63:0] result_data,

    // result stream pins
    output logic        res_valid,
    output logic [63:0] res_data,
    input  logic        res_ready,

    output logic        ev_result_drop
);

    localparam int DEPTH = 16;

    logic        input_valid;
    logic [63:0] input_data;
    logic [63:0] storage [DEPTH];
    logic [3:0]  write_pointer;
    logic [3:0]  read_pointer;
    logic [4:0]  count;
    logic        full;
    logic        push;
    logic        pop;
    logic [63:0] head;
    logic        skid_valid;
    logic [63:0] skid_data;
    logic        load_output;

    // Register the word ahead of the write, which fans out to every entry
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            input_valid <= 1'b0;
        end else begin
            input_valid <= result_valid;
        end
    end

    always_ff @(posedge clk) begin
        input_data <= result_data;
    end

    // Drop the whole word when the FIFO holds 16 at the start of the cycle
    assign full = count[4];
    assign push = input_valid & ~full;

    // Pop whenever the skid register is free, whatever res_ready does
    assign pop = count != 5'd0 & ~skid_valid;
    assign head = storage[read_pointer];

    always_ff @(posedge clk) begin
        if (push) begin
            storage[write_pointer] <= input_data;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_pointer <= 4'd0;
            read_pointer <= 4'd0;
            count <= 5'd0;
            ev_result_drop <= 1'b0;
        end else begin
            write_pointer <= write_pointer + {3'd0, push};
            read_pointer <= read_pointer + {3'd0, pop};
            count <= count + {4'd0, push} - {4'd0, pop};
            ev_result_drop <= input_valid & full;
        end
    end

    // Load the output when it is empty or taken, from the skid register first
    assign load_output = ~res_valid | res_ready;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            res_valid <= 1'b0;
            skid_valid <= 1'b0;
        end else begin
            if (load_output) begin
                res_valid <= skid_valid | pop;
            end
            skid_valid <= ~load_output & (skid_valid | pop);
        end
    end

    // Load the skid register with the head on every pop, so that res_ready reaches
    // only the output register and the two valid flags
    // Its value counts only while skid_valid is set, which only a pop sets. Loaded on
    // ~skid_valid instead, it shares its hold mux with res_data, and synthesis then
    // finds no enable to gate its clock with.
    always_ff @(posedge clk) begin
        if (load_output) begin
            res_data <= skid_valid ? skid_data : head;
        end
        if (pop) begin
            skid_data <= head;
        end
    end

endmodule
