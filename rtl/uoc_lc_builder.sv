// Line builder. Each decoder group is registered, rebased and written straight into the
// build queue row of its line, slot k in queue macro k, so micro-ops are not kept in flops
// beyond the one of a split's rest that is written a cycle late when its macro is taken.
// The line in progress keeps only its metadata here, and a line's metadata row is written
// in the cycle that closes it. Lines begin and end only between instructions, so a line
// that a group fills exactly is closed by the next group. A dropped group takes the line
// in progress with it, and every later group is dropped too until one with build_start
// opens a line again, or after a reset or a drop window until one with both build_start
// and build_fresh.
module uoc_lc_builder
  import uoc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   purge,
  input  logic                   enable,

  input  logic                   build_valid,
  input  logic                   build_start,
  input  logic                   build_last,
  input  logic [2:0]             build_count,
  input  logic [4*UOP_W-1:0]     build_uops,
  input  logic [VA_W-1:1]        build_addr,
  input  logic [CTX_W-1:0]       build_ctx,
  input  logic [PPN_W-1:0]       build_ppn,
  input  logic                   build_two_pages,
  input  logic [PPN_W-1:0]       build_second_ppn,
  input  logic                   build_fresh,

  input  logic [5:0]             used,

  output logic [7:0]             slot_we,
  output logic [7:0]             slot_rest,
  output logic [8*UOP_W-1:0]     slot_data,
  output logic [7:0]             hold_we,
  output logic [UOP_W-1:0]       hold_data,

  output logic                   old_close,
  output logic [VA_W-1:1]        old_start,
  output logic [CTX_W-1:0]       old_ctx,
  output logic [COUNT_W-1:0]     old_count,
  output logic [1:0]             old_dirs,
  output logic [1:0]             old_nbr,
  output logic                   old_two,
  output logic [PPN_W-1:0]       old_ppn0,
  output logic [PPN_W-1:0]       old_ppn1,

  output logic                   grp_close,
  output logic [1:0]             grp_pair,
  output logic [VA_W-1:1]        grp_start,
  output logic [CTX_W-1:0]       grp_ctx,
  output logic [COUNT_W-1:0]     grp_count,
  output logic [1:0]             grp_dirs,
  output logic [1:0]             grp_nbr,
  output logic                   grp_two,
  output logic [PPN_W-1:0]       grp_ppn0,
  output logic [PPN_W-1:0]       grp_ppn1,

  output logic                   ev_drop
);

  // build port register
  logic                   in_valid;
  logic                   in_start;
  logic                   in_last;
  logic [2:0]             in_count;
  logic [4*UOP_W-1:0]     in_uops;
  logic [VA_W-1:1]        in_addr;
  logic [CTX_W-1:0]       in_ctx;
  logic [PPN_W-1:0]       in_ppn;
  logic                   in_two;
  logic [PPN_W-1:0]       in_second;
  logic                   in_fresh;

  always_ff @(posedge clk) begin
    in_valid <= build_valid & ~rst;
  end

  always_ff @(posedge clk) begin
    in_start  <= build_start;
    in_last   <= build_last;
    in_count  <= build_count;
    in_uops   <= build_uops;
    in_addr   <= build_addr;
    in_ctx    <= build_ctx;
    in_ppn    <= build_ppn;
    in_two    <= build_two_pages;
    in_second <= build_second_ppn;
    in_fresh  <= build_fresh;
  end

  // line in progress
  logic [COUNT_W-1:0] line_count;
  logic [1:0]         line_nbr;
  logic [1:0]         line_dirs;
  logic               line_two;
  logic               line_closed;
  logic [PPN_W-1:0]   line_ppn0;
  logic [PPN_W-1:0]   line_ppn1;
  logic [VA_W-1:1]    line_start;
  logic [CTX_W-1:0]   line_ctx;
  logic [6:0]         line_run;
  logic               line_taken;
  logic [VA_W-1:9]    line_target;
  logic [8:1]         run_low;
  logic               skip;
  logic               stale;
  logic               hold_valid;
  logic [1:0]         hold_macro;
  logic [COUNT_W-1:0] line_last_first;
  logic [1:0]         line_last_nbr;

  // micro-op fields
  logic [3:0] present;
  logic [3:0] is_br;
  logic [3:0] is_tk;
  logic [6:0] offset [4];
  logic [6:0] target [4];
  logic [23:0] jump [4];
  logic [1:0] br_before [4];
  logic [2:0] br_total;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      present[j] = in_count > 3'(j);
      is_br[j]   = present[j] & in_uops[UOP_W*j+31];
      is_tk[j]   = present[j] & in_uops[UOP_W*j+30];
      offset[j]  = in_uops[UOP_W*j+23 +: 7];
      target[j]  = offset[j] + in_uops[UOP_W*j +: 7];
      jump[j]    = {17'b0, offset[j]} + {in_uops[UOP_W*j+22], in_uops[UOP_W*j +: 23]};
    end
    br_before[0] = 2'd0;
    br_before[1] = {1'b0, is_br[0]};
    br_before[2] = br_before[1] + {1'b0, is_br[1]};
    br_before[3] = br_before[2] + {1'b0, is_br[2]};
    br_total     = {1'b0, br_before[3]} + {2'b0, is_br[3]};
  end

  // start of the run after the group's last taken branch
  logic [23:0]     last_jump;
  logic            group_taken;
  logic [VA_W-1:1] group_target;

  always_comb begin
    last_jump   = '0;
    group_taken = 1'b0;
    for (int j = 0; j < 4; j++) begin
      if (is_tk[j]) begin
        last_jump   = jump[j];
        group_taken = 1'b1;
      end
    end
  end

  assign group_target = in_addr + {{23{last_jump[23]}}, last_jump};

  // An offset holds 0 to 127 halfwords, so a micro-op further from its run start closes the
  // line. The wide part of that distance is worked out at the port: the next group's
  // 256-halfword block is compared with every run start that the current group can leave
  // (the same run, a start at this group, or its last target), and the group cycle picks one.

  // sum == base + addend, without a carry chain
  function automatic logic sum_equals(logic [38:0] sum, logic [38:0] base, logic [38:0] addend);
    logic [38:0] carry;
    carry = {(base[37:0] & addend[37:0]) | ((base[37:0] | addend[37:0]) & ~sum[37:0]), 1'b0};
    return (sum ^ base ^ addend) == carry;
  endfunction

  function automatic logic pc_equals(logic [VA_W-1:1] sum, logic [VA_W-1:1] base, logic [VA_W-1:1] addend);
    logic [VA_W-1:1] carry;
    carry = {(base[VA_W-2:1] & addend[VA_W-2:1]) | ((base[VA_W-2:1] | addend[VA_W-2:1]) & ~sum[VA_W-2:1]), 1'b0};
    return (sum ^ base ^ addend) == carry;
  endfunction

  // Carries into each bit of a + b + carry_in from a prefix tree. The port stage
  // meets the build port's late inputs, and synthesis left its sums as ripple chains.
  function automatic logic [24:0] carries(logic [24:0] a, logic [24:0] b, logic carry_in);
    logic [24:0] generate_bits;
    logic [24:0] propagate_bits;
    generate_bits     = a & b;
    propagate_bits    = a ^ b;
    generate_bits[0]  = generate_bits[0] | (propagate_bits[0] & carry_in);
    for (int distance = 1; distance < 25; distance = distance * 2) begin
      for (int i = 24; i >= distance; i--) begin
        generate_bits[i]  = generate_bits[i] | (propagate_bits[i] & generate_bits[i - distance]);
        propagate_bits[i] = propagate_bits[i] & propagate_bits[i - distance];
      end
    end
    return {generate_bits[23:0], carry_in};
  endfunction

  // off_k - off_j - disp lies in 0 to 127, from a carry-save step and the carries
  // into bits 7 to 9; both subtractions add the complement and one
  function automatic logic in_reach(logic [6:0] offset, logic [6:0] branch_offset, logic [9:0] disp);
    logic [9:0]  first;
    logic [9:0]  second;
    logic [9:0]  third;
    logic [9:0]  sum_bits;
    logic [9:0]  carry_bits;
    logic [24:0] into;
    logic [9:0]  difference;
    first      = {3'b0, offset};
    second     = ~{3'b0, branch_offset};
    third      = ~disp;
    sum_bits   = first ^ second ^ third;
    carry_bits = {(first[8:0] & second[8:0]) | (first[8:0] & third[8:0]) | (second[8:0] & third[8:0]), 1'b1};
    into       = carries({15'b0, sum_bits}, {15'b0, carry_bits}, 1'b1);
    difference = sum_bits ^ carry_bits ^ into[9:0];
    return difference[9:7] == 3'b000;
  endfunction

  logic [38:0]     port_block;
  logic [38:0]     run_block;
  logic [38:0]     group_block;
  logic [38:0]     target_block;

  assign port_block   = build_addr[VA_W-1:9];
  assign run_block    = line_taken ? line_target : line_start[VA_W-1:9];
  assign group_block  = in_addr[VA_W-1:9];
  assign target_block = group_target[VA_W-1:9];

  // micro-ops after a taken branch of the same group
  logic [3:0]  port_present;
  logic [3:0]  port_tk;
  logic [6:0]  port_offset [4];
  logic [22:0] port_disp [4];
  logic        run_near;
  logic [3:0]  port_taken_before;
  logic [3:0]  port_group_far;
  logic [8:0]  port_pc_low [4];

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      port_present[j] = build_count > 3'(j);
      port_tk[j]      = port_present[j] & build_uops[UOP_W*j+30];
      port_offset[j]  = build_uops[UOP_W*j+23 +: 7];
      port_disp[j]    = build_uops[UOP_W*j +: 23];
      port_pc_low[j]  = {1'b0, build_addr[8:1]} + {2'b0, port_offset[j]};
    end
    for (int k = 0; k < 4; k++) begin
      port_taken_before[k] = 1'b0;
      run_near             = 1'b1;
      for (int j = 0; j < k; j++) begin
        if (port_tk[j]) begin
          port_taken_before[k] = 1'b1;
          run_near             = ((port_disp[j][22:8] == '0) | (port_disp[j][22:8] == '1))
                               & in_reach(port_offset[k], port_offset[j], port_disp[j][9:0]);
        end
      end
      port_group_far[k] = port_present[k] & port_taken_before[k] & ~run_near;
    end
  end

  // A line stays in the 8 GB region of its start, so every PC and branch target is checked
  // against the group's region here, where only the carries out of bits 32:1 are needed.
  // outside_low flags a micro-op outside the group's region, outside_high one outside the
  // next region up, where the rest of a split may start.
  // The target's low 23 bits are one three-operand sum, whose carry into bit 23 (0 to 2)
  // less the sign of disp moves bits 32:24.
  logic [3:0]  port_br;
  logic [7:0]  port_pc_sum [4];
  logic [24:0] port_target_save [4];
  logic [24:0] port_target_kept [4];
  logic [24:0] port_target_into [4];
  logic [1:0]  port_target_carry [4];
  logic        port_high_ones;
  logic        port_high_next;
  logic        port_high_zeros;
  logic [3:0]  port_pc_up;
  logic [3:0]  port_target_up;
  logic [3:0]  port_target_down;
  logic [3:0]  port_outside_low;
  logic [3:0]  port_outside_high;

  assign port_high_ones  = &build_addr[32:24];
  assign port_high_next  = (&build_addr[32:25]) & ~build_addr[24];
  assign port_high_zeros = ~|build_addr[32:24];

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      port_br[j]           = port_present[j] & build_uops[UOP_W*j+31];
      port_pc_sum[j]       = {1'b0, build_addr[7:1]} + {1'b0, port_offset[j]};
      port_target_save[j]  = {2'b0, build_addr[23:1] ^ {16'b0, port_offset[j]} ^ port_disp[j][22:0]};
      port_target_kept[j]  = {1'b0, (build_addr[23:1] & {16'b0, port_offset[j]}) | (build_addr[23:1] & port_disp[j][22:0])
                           | ({16'b0, port_offset[j]} & port_disp[j][22:0]), 1'b0};
      port_target_into[j]  = carries(port_target_save[j], port_target_kept[j], 1'b0);
      port_target_carry[j] = {port_target_kept[j][23] & port_target_into[j][23], port_target_kept[j][23] ^ port_target_into[j][23]};
      port_pc_up[j]        = port_high_ones & (&build_addr[23:8]) & port_pc_sum[j][7];
      port_target_up[j]    = (port_high_ones & ~port_disp[j][22] & (port_target_carry[j] != 2'd0))
                           | (port_high_ones & port_disp[j][22] & port_target_carry[j][1])
                           | (port_high_next & ~port_disp[j][22] & port_target_carry[j][1]);
      port_target_down[j]  = port_high_zeros & port_disp[j][22] & (port_target_carry[j] == 2'd0);
      port_outside_low[j]  = port_present[j] & (port_pc_up[j] | (port_br[j] & (port_target_up[j] | port_target_down[j])));
      port_outside_high[j] = port_present[j] & (~port_pc_up[j] | (port_br[j] & ~port_target_up[j]));
    end
  end

  // Micro-ops of one instruction share its PC, so a micro-op with the offset of the one
  // before it and no taken branch between continues that instruction. first_in[v] is the
  // instruction's first micro-op for micro-op v. Micro-op 0 is compared with the last
  // micro-op of the group before, which is in the port register or was saved from it.
  logic [6:0]      last_offset;
  logic            last_tk;
  logic [VA_W-1:1] saved_pc;
  logic            saved_tk;
  logic [VA_W-1:1] previous_pc;
  logic            previous_tk;
  logic [2:0]      port_size;
  logic [3:0]      port_same;
  logic [1:0]      port_first_in [4];
  logic            port_continues;

  assign previous_pc = in_valid ? in_addr + {40'b0, last_offset} : saved_pc;
  assign previous_tk = in_valid ? last_tk : saved_tk;

  always_ff @(posedge clk) begin
    if (in_valid) begin
      saved_pc <= previous_pc;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      saved_tk <= 1'b1;
    end else if (in_valid) begin
      saved_tk <= last_tk;
    end
  end

  always_comb begin
    port_size        = (build_count > 3'd4) ? 3'd4 : build_count;
    port_same[0]     = 1'b0;
    port_first_in[0] = 2'd0;
    for (int j = 1; j < 4; j++) begin
      port_same[j]     = port_present[j] & (port_offset[j] == port_offset[j-1]) & ~port_tk[j-1];
      port_first_in[j] = port_same[j] ? port_first_in[j-1] : 2'(j);
    end
    port_continues = port_present[0] & ~build_start & ~previous_tk
                   & pc_equals(previous_pc, build_addr, {40'b0, port_offset[0]});
  end

  // next group's block against each run start: {one before, equal, one after}
  logic [2:0] run_relation;
  logic [3:0] group_relation;
  logic [2:0] target_relation;
  logic [3:0] taken_before;
  logic [3:0] group_far;
  logic [8:0] pc_low [4];
  logic       group_bit9;
  logic [3:0] outside_low;
  logic [3:0] outside_high;
  logic [3:0] pc_up;
  logic       continues;
  logic [1:0] first_in [4];
  logic [1:0] last_first;

  always_ff @(posedge clk) begin
    run_relation    <= {sum_equals(run_block, port_block, 39'd1),
                        port_block == run_block,
                        sum_equals(port_block, run_block, 39'd1)};
    group_relation  <= {sum_equals(group_block, port_block, 39'd1),
                        port_block == group_block,
                        sum_equals(port_block, group_block, 39'd1),
                        sum_equals(port_block, group_block, 39'd2)};
    target_relation <= {sum_equals(target_block, port_block, 39'd1),
                        port_block == target_block,
                        sum_equals(port_block, target_block, 39'd1)};
    taken_before    <= port_taken_before;
    group_far       <= port_group_far;
    pc_low          <= port_pc_low;
    group_bit9      <= in_addr[9];
    outside_low     <= port_outside_low;
    outside_high    <= port_outside_high;
    pc_up           <= port_pc_up;
    continues       <= port_continues;
    first_in        <= port_first_in;
    last_first      <= port_first_in[2'(port_size - 3'd1)];
    last_offset     <= port_offset[2'(port_size - 3'd1)];
    last_tk         <= port_tk[2'(port_size - 3'd1)];
  end

  // A start at the last group lies in its block or the next one.
  logic       run_moved;
  logic       start_carry;
  logic [2:0] block_relation;

  assign start_carry = line_start[9] ^ group_bit9;

  always_comb begin
    if (!run_moved) begin
      block_relation = run_relation;
    end else if (line_taken) begin
      block_relation = target_relation;
    end else if (start_carry) begin
      block_relation = group_relation[2:0];
    end else begin
      block_relation = group_relation[3:1];
    end
  end

  // run distance of each micro-op
  logic [9:0] line_distance [4];
  logic [3:0] line_near;
  logic [3:0] far_line;
  logic [2:0] far_first;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      line_distance[k] = {1'b0, pc_low[k]} - {2'b0, run_low};
      line_near[k]     = ((line_distance[k][9:7] == 3'b000) & block_relation[1])
                       | ((line_distance[k][9:7] == 3'b110) & block_relation[0])
                       | ((line_distance[k][9:7] == 3'b010) & block_relation[2]);
      far_line[k]      = group_far[k] | (present[k] & ~taken_before[k] & ~line_near[k]);
    end
    far_first = 3'd4;
    for (int k = 3; k >= 0; k--) begin
      if (far_line[k]) begin
        far_first = 3'(k);
      end
    end
  end

  // first micro-op outside the line's region
  logic [2:0] region_first;

  always_comb begin
    region_first = 3'd4;
    for (int k = 3; k >= 0; k--) begin
      if (outside_low[k]) begin
        region_first = 3'(k);
      end
    end
  end

  // Pages of the group against the line's. A line on one page keeps ppn1 equal to ppn0, so
  // all five compares run side by side and none waits for line_two or in_two.
  logic             first_page0;
  logic             first_page1;
  logic             second_page0;
  logic             second_page1;
  logic             second_first;
  logic             new_first;
  logic             new_second;
  logic             third_page;
  logic             group_two;
  logic [PPN_W-1:0] group_ppn1;
  logic             union_two;
  logic [PPN_W-1:0] union_ppn1;

  assign first_page0  = in_ppn == line_ppn0;
  assign first_page1  = in_ppn == line_ppn1;
  assign second_page0 = in_second == line_ppn0;
  assign second_page1 = in_second == line_ppn1;
  assign second_first = in_second == in_ppn;
  assign new_first    = ~first_page0 & ~first_page1;
  assign new_second   = in_two & ~second_page0 & ~second_page1 & ~second_first;
  assign third_page   = (line_two & (new_first | new_second)) | (new_first & new_second);

  // pages of a new line and of the line in progress with the group
  assign group_two  = in_two & ~second_first;
  assign group_ppn1 = in_two ? in_second : in_ppn;
  assign union_two  = line_two | new_first | new_second;
  assign union_ppn1 = new_first ? in_ppn : (new_second ? in_second : line_ppn1);

  // Limits of the line in progress within the group. A limit that falls inside an
  // instruction moves back to the instruction's first micro-op.
  logic [2:0] third_line;
  logic [3:0] space;
  logic [2:0] third_stop;
  logic [2:0] space_stop;
  logic [2:0] region_stop;
  logic       take_zero;

  always_comb begin
    third_line = 3'd4;
    for (int j = 3; j >= 0; j--) begin
      if (is_br[j] && ({1'b0, line_nbr} + {1'b0, br_before[j]}) >= 3'd2) begin
        third_line = 3'(j);
      end
    end
    space       = 4'(SLOTS) - line_count;
    third_stop  = third_line[2] ? 3'd4 : {1'b0, first_in[third_line[1:0]]};
    space_stop  = (space >= 4'd4) ? 3'd4 : {1'b0, first_in[space[1:0]]};
    region_stop = region_first[2] ? 3'd4 : {1'b0, first_in[region_first[1:0]]};
    take_zero   = (third_stop == 3'd0) | (space_stop == 3'd0) | (region_stop == 3'd0) | far_line[0];
  end

  // Close before the group, or trim the line when the group continues the line's last
  // instruction and the line cannot take the group's first micro-op.
  logic line_open;
  logic region_differs;
  logic cut_first;
  logic close_before;
  logic trim;
  logic fresh;

  assign line_open      = line_count != '0;
  assign region_differs = in_addr[VA_W-1:33] != line_start[VA_W-1:33];
  assign cut_first      = region_differs | third_page | take_zero;
  assign close_before   = line_closed | (line_open & in_valid & (in_start | (cut_first & ~continues)));
  assign trim           = line_open & in_valid & ~line_closed & cut_first & continues;
  assign fresh          = close_before | ~line_open;

  // Both cases are worked out before close_before is known, because the page compare
  // is the latest input. A new line takes the whole group or drops it.
  logic [2:0] group_size;
  logic [2:0] third_fresh;
  logic [2:0] take_line;
  logic       split_line;
  logic [2:0] rest;
  logic [1:0] taken_line_br;
  logic [2:0] rest_br;

  always_comb begin
    group_size  = (in_count > 3'd4) ? 3'd4 : in_count;
    third_fresh = 3'd4;
    for (int j = 3; j >= 0; j--) begin
      if (is_br[j] && br_before[j] == 2'd2) begin
        third_fresh = 3'(j);
      end
    end
    take_line = group_size;
    if (third_stop < take_line) begin
      take_line = third_stop;
    end
    if (far_first < take_line) begin
      take_line = far_first;
    end
    if (region_stop < take_line) begin
      take_line = region_stop;
    end
    if (space_stop < take_line) begin
      take_line = space_stop;
    end
    split_line    = take_line < group_size;
    rest          = group_size - take_line;
    taken_line_br = 2'd0;
    for (int j = 0; j < 4; j++) begin
      if (is_br[j] && 3'(j) < take_line) begin
        taken_line_br = taken_line_br + 2'd1;
      end
    end
    rest_br = br_total - {1'b0, taken_line_br};
  end

  logic [COUNT_W-1:0] position;
  logic [2:0]         take;
  logic               split;
  logic [1:0]         base_branches;
  logic [1:0]         taken_br;

  assign position      = fresh ? '0 : line_count;
  assign take          = fresh ? group_size : take_line;
  assign split         = ~fresh & split_line;
  assign base_branches = fresh ? 2'd0 : line_nbr;
  assign taken_br      = fresh ? br_total[1:0] : taken_line_br;

  // A micro-op of a split's rest held from the last cycle takes its macro in this one. A
  // group that needs that macro, or a line close that then finds no free metadata pair,
  // has to be dropped.
  logic hold_fresh;
  logic hold_rest;
  logic hold_pair;

  assign hold_fresh = hold_valid & (group_size > {1'b0, hold_macro});
  assign hold_rest  = hold_valid & (rest > {1'b0, hold_macro});
  assign hold_pair  = hold_valid & ~hold_macro[1] & (line_count == 4'd3) & (group_size == 3'd4) & in_last;

  // drop when the queue cannot take the group in this cycle
  logic room_one;
  logic room_two;
  logic fresh_bad;
  logic line_bad;
  logic rest_far;
  logic rest_outside;
  logic stale_drop;
  logic group_drop;
  logic group_ok;
  logic trim_close;
  logic full_close;

  assign room_one   = used != 6'd32;
  assign room_two   = used < 6'd31;
  assign rest_far   = |(group_far & ~((4'd1 << take_line) - 4'd1));

  // the rest stays in the region of its first micro-op
  always_comb begin
    rest_outside = 1'b0;
    for (int k = 0; k < 4; k++) begin
      if (3'(k) >= take_line) begin
        rest_outside = rest_outside | (pc_up[take_line[1:0]] ? outside_high[k] : outside_low[k]);
      end
    end
  end
  assign fresh_bad  = (third_fresh < group_size) | (group_far != '0) | (outside_low != '0) | continues
                    | ~(close_before ? room_two : room_one) | hold_fresh;
  assign line_bad   = (split_line & (~room_two | (rest_br > 3'd2) | rest_far | rest_outside | hold_rest))
                    | (~split_line & hold_pair);
  assign stale_drop = stale & ~(in_start & in_fresh);
  assign group_drop = purge | ~enable | ~room_one | (in_count == 3'd0) | (skip & ~in_start) | stale_drop | trim
                    | (fresh ? fresh_bad : line_bad);
  assign group_ok   = in_valid & ~group_drop;
  // A line that the group fills exactly stays open, so that the next group can show
  // whether it ends inside an instruction. That group closes it, or trims it, even when the
  // group itself is dropped, because the line is complete without it.
  assign grp_close  = group_ok & (split | in_last);
  assign trim_close = trim & room_one & (line_last_first != '0);
  assign full_close = in_valid & (line_count == 4'(SLOTS)) & ~continues & room_one;
  assign old_close  = ~purge & (line_closed | (group_ok & close_before) | trim_close | full_close);
  assign ev_drop    = in_valid & ~group_ok & ~rst;

  // offsets from the run start, for a new line and for the line in progress
  logic [6:0] fresh_base;
  logic [6:0] line_base;
  logic [6:0] fresh_offset [4];
  logic [6:0] line_offset [4];
  logic [6:0] new_offset [4];
  logic [6:0] end_base;

  always_comb begin
    fresh_base = 7'd0;
    line_base  = line_run - in_addr[7:1];
    for (int j = 0; j < 4; j++) begin
      if (split_line && take_line == 3'(j)) begin
        line_base = offset[j];
      end
      fresh_offset[j] = offset[j] - fresh_base;
      line_offset[j]  = offset[j] - line_base;
      if (is_tk[j]) begin
        fresh_base = target[j];
        line_base  = target[j];
      end
    end
    for (int j = 0; j < 4; j++) begin
      new_offset[j] = fresh ? fresh_offset[j] : line_offset[j];
    end
    end_base = fresh ? fresh_base : line_base;
  end

  logic [UOP_W-1:0] uop [4];

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      uop[j] = {in_uops[UOP_W*j+30 +: 34], new_offset[j], in_uops[UOP_W*j +: 23]};
    end
  end

  // branch directions of both lines
  logic [1:0] rest_dirs;

  always_comb begin
    grp_dirs  = fresh ? 2'b00 : line_dirs;
    rest_dirs = 2'b00;
    for (int j = 0; j < 4; j++) begin
      if (is_br[j] && 3'(j) < take) begin
        grp_dirs[base_branches[0] ^ br_before[j][0]] = is_tk[j];
      end
      if (is_br[j] && 3'(j) >= take_line) begin
        rest_dirs[br_before[j][0] ^ taken_line_br[0]] = is_tk[j];
      end
    end
  end

  // metadata of the group's line
  assign grp_start = fresh ? in_addr : line_start;
  assign grp_ctx   = fresh ? in_ctx : line_ctx;
  assign grp_count = position + {1'b0, take};
  assign grp_nbr   = base_branches + taken_br;
  assign grp_two   = fresh ? group_two : union_two;
  assign grp_ppn0  = fresh ? in_ppn : line_ppn0;
  assign grp_ppn1  = fresh ? group_ppn1 : union_ppn1;

  // metadata of the line closed before the group, without its last instruction on a trim
  assign old_start = line_start;
  assign old_ctx   = line_ctx;
  assign old_count = trim ? line_last_first : line_count;
  assign old_dirs  = trim ? line_dirs & {line_last_nbr[1], |line_last_nbr} : line_dirs;
  assign old_nbr   = trim ? line_last_nbr : line_nbr;
  assign old_two   = line_two;
  assign old_ppn0  = line_ppn0;
  assign old_ppn1  = line_ppn1;

  // slot writes
  logic [1:0] select [8];

  logic [7:0] slot_own;

  always_comb begin
    for (int m = 0; m < 8; m++) begin
      slot_own[m]  = group_ok & (4'(m) >= position) & (4'(m) < position + {1'b0, take});
      slot_rest[m] = group_ok & split & (3'(m) < rest) & ~slot_own[m];
      slot_we[m]   = slot_rest[m] | slot_own[m];
      select[m]    = slot_rest[m] ? 2'(m + 32'(take_line)) : 2'(4'(m) - position);
      slot_data[UOP_W*m +: UOP_W] = uop[select[m]];
    end
  end

  // The rest's micro-op for macro line_count meets the first part's write there when the
  // rest is the longer, so it is written in the next cycle. Only that one can meet.
  logic hold;

  assign hold = group_ok & split & ({1'b0, rest} > line_count);

  always_ff @(posedge clk) begin
    hold_valid <= hold;
    hold_macro <= line_count[1:0];
    hold_data  <= uop[line_count[1:0] + take_line[1:0]];
  end

  always_comb begin
    for (int m = 0; m < 8; m++) begin
      hold_we[m] = hold_valid & ({1'b0, hold_macro} == 3'(m));
    end
  end

  // metadata pair: one that no slot or held write uses
  logic [3:1] pair_busy;

  always_comb begin
    for (int q = 1; q < 4; q++) begin
      pair_busy[q] = slot_we[2*q] | slot_we[2*q+1] | hold_we[2*q] | hold_we[2*q+1];
    end
    if (old_close || !pair_busy[3]) begin
      grp_pair = old_close ? 2'd2 : 2'd3;
    end else if (!pair_busy[2]) begin
      grp_pair = 2'd2;
    end else if (!pair_busy[1]) begin
      grp_pair = 2'd1;
    end else begin
      grp_pair = 2'd0;
    end
  end

  // next line in progress
  logic [VA_W-1:1] rest_start;
  logic            rest_taken;

  assign rest_start = in_addr + {40'b0, offset[take_line[1:0]]};

  always_comb begin
    rest_taken = 1'b0;
    for (int j = 0; j < 4; j++) begin
      if (is_tk[j] && 3'(j) >= take_line) begin
        rest_taken = 1'b1;
      end
    end
  end

  // skip to the next line start after a drop
  always_ff @(posedge clk) begin
    if (rst) begin
      skip <= 1'b0;
    end else if (in_valid) begin
      skip <= ~group_ok;
    end
  end

  // Groups decoded from old bytes can still arrive after a snoop_ack, so the flag is cleared
  // only by a group with build_start and build_fresh outside the drop window.
  always_ff @(posedge clk) begin
    if (purge) begin
      stale <= 1'b1;
    end else if (in_valid && in_start && in_fresh) begin
      stale <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (purge) begin
      line_count  <= '0;
      line_closed <= 1'b0;
      line_nbr    <= 2'd0;
      line_dirs   <= 2'b00;
      line_two    <= 1'b0;
      line_taken  <= 1'b0;
    end else if (group_ok && split) begin
      line_count  <= {1'b0, rest};
      line_closed <= in_last;
      line_nbr    <= rest_br[1:0];
      line_dirs   <= rest_dirs;
      line_two    <= group_two;
      line_taken  <= rest_taken;
    end else if (group_ok && !grp_close) begin
      line_count  <= grp_count;
      line_closed <= 1'b0;
      line_nbr    <= grp_nbr;
      line_dirs   <= grp_dirs;
      line_two    <= grp_two;
      line_taken  <= group_taken | (~fresh & line_taken);
    end else if (in_valid || line_closed) begin
      line_count  <= '0;
      line_closed <= 1'b0;
      line_nbr    <= 2'd0;
      line_two    <= 1'b0;
      line_taken  <= 1'b0;
    end
  end

  // start of the line's last instruction, for a trim
  always_ff @(posedge clk) begin
    if (group_ok && split) begin
      line_last_first <= COUNT_W'(last_first - take_line[1:0]);
      line_last_nbr   <= br_before[last_first] - taken_line_br;
    end else if (group_ok && !(continues && last_first == 2'd0)) begin
      line_last_first <= position + COUNT_W'(last_first);
      line_last_nbr   <= base_branches + br_before[last_first];
    end
  end

  // block of the run start after the line's last taken branch
  always_ff @(posedge clk) begin
    if (group_ok && group_taken) begin
      line_target <= group_target[VA_W-1:9];
    end
  end

  // low bits of the run start, kept apart to spare the group cycle a select
  always_ff @(posedge clk) begin
    if (group_ok && split) begin
      run_low <= rest_taken ? group_target[8:1] : rest_start[8:1];
    end else if (group_ok && group_taken) begin
      run_low <= group_target[8:1];
    end else if (group_ok && fresh) begin
      run_low <= in_addr[8:1];
    end
  end

  always_ff @(posedge clk) begin
    run_moved <= group_ok & (split | fresh | group_taken);
  end

  always_ff @(posedge clk) begin
    if (group_ok && split) begin
      line_start <= rest_start;
      line_ctx   <= in_ctx;
      line_ppn0  <= in_ppn;
      line_ppn1  <= group_ppn1;
      line_run   <= in_addr[7:1] + end_base;
    end else if (group_ok) begin
      line_start <= grp_start;
      line_ctx   <= grp_ctx;
      line_ppn0  <= grp_ppn0;
      line_ppn1  <= grp_ppn1;
      line_run   <= in_addr[7:1] + end_base;
    end
  end

endmodule
