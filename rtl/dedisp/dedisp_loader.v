module dedisp_loader (
    input  wire            clk,
    input  wire            rst,

    input  wire            push,
    input  wire [19:0]     push_addr,
    input  wire [14:0]     push_dest,
    output wire            space,
    output reg             room,
    output wire            idle,

    output reg             req,
    input  wire            gnt,
    output wire [19:0]     addr,
    input  wire            rvalid,
    input  wire [31:0]     rdata,
    input  wire [3:0]      rperr,

    output reg             wr_valid,
    output reg  [5:0]      wr_ebr,
    output reg  [8:0]      wr_addr,
    output reg  [31:0]     wr_data,
    output reg  [2:0]      bad_bytes
);

    // request queue in LUT RAM, so that its read stays next to the pacing logic. the
    // stepper pauses while room is low, so a pass never overflows it
    (* ram_style = "distributed" *)
    reg  [34:0] queue [0:31];
    reg  [4:0]  queue_wp, queue_rp;
    reg  [6:0]  queue_count;
    wire [34:0] head = queue[queue_rp];

    // pushes are registered once, so space leaves room for the one in flight
    reg         pushed;
    reg  [19:0] pushed_addr;
    reg  [14:0] pushed_dest;

    reg         space_q;

    assign space = space_q;

    // pacing credit, seven per cycle and ten per grant, capped at nine so that no window
    // of cycles ever sees more than 70 % grants
    reg  [3:0] credit;
    wire       granted = req && gnt;
    wire [3:0] credit_next = granted ? credit - 4'd3 : (credit > 4'd2) ? 4'd9 : credit + 4'd7;

    // a request is raised only when the next credit is at least three, which after a cycle
    // without a grant it always is, and the launch terms are registered so that the grant
    // is the only late input
    reg        credit_high;
    wire       credit_ok = !granted || credit_high;

    // reads in flight and their destinations
    reg  [14:0] dest [0:15];
    reg  [3:0]  dest_wp, dest_rp;
    reg  [4:0]  inflight;
    wire [4:0]  inflight_next = inflight + {4'd0, granted} - {4'd0, rvalid};
    reg         inflight_ok;

    reg  [19:0] addr_q;
    reg  [14:0] dest_q;
    wire        slot_free = !req || granted;
    reg         queue_any;
    wire        launch = slot_free && queue_any && credit_ok && inflight_ok;
    wire        grow = pushed && !launch;
    wire        shrink = !pushed && launch;
    wire [6:0]  queue_count_next = grow ? queue_count + 7'd1 :
                                   shrink ? queue_count - 7'd1 : queue_count;

    // the flags of the next cycle are chosen from compares of the present counts, so the
    // grant only drives a multiplexer
    wire        any_next = grow || (shrink ? queue_count != 7'd1 : queue_count != 7'd0);
    wire        space_next = grow ? queue_count < 7'd30 :
                             shrink ? queue_count < 7'd32 : queue_count < 7'd31;
    wire        inflight_ok_next = granted && !rvalid ? inflight < 5'd14 :
                                   !granted && rvalid ? inflight != 5'd16 : inflight < 5'd15;

    assign addr = addr_q;

    always @(posedge clk) begin
        pushed_addr <= push_addr;
        pushed_dest <= push_dest;
        if (pushed)
            queue[queue_wp] <= {pushed_addr, pushed_dest};
        if (granted)
            dest[dest_wp] <= dest_q;
        if (launch) begin
            addr_q <= head[34:15];
            dest_q <= head[14:0];
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            pushed <= 1'b0;
            queue_wp <= 5'd0;
            queue_rp <= 5'd0;
            queue_count <= 7'd0;
            queue_any <= 1'b0;
            space_q <= 1'b1;
            room <= 1'b1;
            credit <= 4'd0;
            credit_high <= 1'b0;
            inflight_ok <= 1'b1;
            dest_wp <= 4'd0;
            dest_rp <= 4'd0;
            inflight <= 5'd0;
            req <= 1'b0;
        end else begin
            pushed <= push;
            if (pushed)
                queue_wp <= queue_wp + 5'd1;
            if (launch)
                queue_rp <= queue_rp + 5'd1;
            queue_count <= queue_count_next;
            queue_any <= any_next;
            space_q <= space_next;
            room <= queue_count < 7'd14;
            credit <= credit_next;
            credit_high <= !granted || credit == 4'd9;
            dest_wp <= dest_wp + {3'd0, granted};
            dest_rp <= dest_rp + {3'd0, rvalid};
            inflight <= inflight_next;
            inflight_ok <= inflight_ok_next;
            if (slot_free)
                req <= launch;
        end
    end

    // staging write, registered once before the decode
    reg         returned;
    reg  [14:0] returned_dest;
    reg  [31:0] returned_data;
    reg  [3:0]  returned_perr;

    always @(posedge clk) begin
        if (rst) begin
            returned <= 1'b0;
            wr_valid <= 1'b0;
        end else begin
            returned <= rvalid;
            wr_valid <= returned;
        end
        returned_dest <= dest[dest_rp];
        wr_ebr <= returned_dest[14:9];
        returned_data <= rdata;
        returned_perr <= rvalid ? rperr : 4'd0;
        wr_addr <= returned_dest[8:0];
        wr_data <= returned_data;
        bad_bytes <= {2'd0, returned_perr[0]} + {2'd0, returned_perr[1]} +
                     {2'd0, returned_perr[2]} + {2'd0, returned_perr[3]};
    end

    assign idle = !pushed && queue_count == 7'd0 && !req && inflight == 5'd0 &&
                  !returned && !wr_valid;

`ifndef SYNTHESIS
    always @(posedge clk) begin
        if (!rst && pushed && !launch && queue_count == 7'd32) begin
            $error("%m: request queue overflow");
            $stop;
        end
    end
`endif

endmodule
