// Register pipeline
module pnc_pipe #(
    parameter WIDTH = 1,
    parameter DEPTH = 1
) (
    input  wire             clock,
    input  wire             rst_n,
    input  wire [WIDTH-1:0] data_in,
    output wire [WIDTH-1:0] data_out
);

    wire [WIDTH*(DEPTH+1)-1:0] stage_data;

    assign stage_data[WIDTH-1:0] = data_in;

    genvar s;
    generate
        for (s = 0; s < DEPTH; s = s + 1) begin : g_stage
            reg [WIDTH-1:0] stage_q;

            // Keep every copy. The column repeaters and reset stages of the
            // top are equal registers by design, and synthesis would merge
            // them into one register that drives the whole die.
            (* keep *)
            always @(posedge clock) begin
                if (!rst_n) begin
                    stage_q <= {WIDTH{1'b0}};
                end else begin
                    stage_q <= stage_data[WIDTH*s +: WIDTH];
                end
            end

            assign stage_data[WIDTH*(s+1) +: WIDTH] = stage_q;
        end
    endgenerate

    assign data_out = stage_data[WIDTH*DEPTH +: WIDTH];

endmodule
