# MUTANTS OF VERSION 3 IN APB_REGS
# Each row changes one line of the patched rtl/apb_regs.sv that eco/rtl.patch adds. The line is
# given without its indentation, and next names the line below it where the line alone is not
# unique in the file. The note says which behaviour of the specification the mutant breaks.
name,line,next,mutant,note
set_stuck_0,else if (queue_full),,else if (1'b0),QUEUE_FULL is never set
set_stuck_1,else if (queue_full),,else if (1'b1),QUEUE_FULL is set in the first cycle after rst and never clears
set_beats_clear,else if (queue_full),,else if (queue_full && !(accept && events_queue_clear)),"a clearing write wins over a full queue in the cycle that performs it, as if the set and the clear were swapped in priority. Only a queue that is full in that cycle alone tells it apart"
set_from_bit7,assign queue_full = status[8];,,assign queue_full = status[7];,QUEUE_FULL is set at 4 to 7 queued messages and missed at 8
clear_value_inverted,events_queue_full <= 1'b0;,end,events_queue_full <= 1'b1;,a clearing write sets QUEUE_FULL
clear_accept_dropped,else if (accept && events_queue_clear),,else if (events_queue_clear),"the held access fields clear QUEUE_FULL in every cycle until the next access, so a full queue after the write is lost"
clear_on_every_access,else if (accept && events_queue_clear),,else if (accept),every access clears QUEUE_FULL
clear_index_inverted,assign events_queue_clear = (access_index == EVENTS_INDEX) && access_byte_write[1] && access_write_bits[1];,,assign events_queue_clear = (access_index != EVENTS_INDEX) && access_byte_write[1] && access_write_bits[1];,a write of CHANNEL[0] clears QUEUE_FULL and a write of EVENTS does not
clear_index_stuck_1,assign events_queue_clear = (access_index == EVENTS_INDEX) && access_byte_write[1] && access_write_bits[1];,,assign events_queue_clear = 1'b1 && access_byte_write[1] && access_write_bits[1];,a write of 1 to CHANNEL[0] with pstrb[1] also clears QUEUE_FULL
clear_index_neighbour,assign events_queue_clear = (access_index == EVENTS_INDEX) && access_byte_write[1] && access_write_bits[1];,,assign events_queue_clear = (access_index == PARAMS_INDEX) && access_byte_write[1] && access_write_bits[1];,"index 6 is PARAMS, which is read-only, so QUEUE_FULL never clears"
clear_strobe_stuck_1,assign events_queue_clear = (access_index == EVENTS_INDEX) && access_byte_write[1] && access_write_bits[1];,,assign events_queue_clear = (access_index == EVENTS_INDEX) && 1'b1 && access_write_bits[1];,"a write of bit 8 without pstrb[1], and a read of EVENTS with pwdata[8] high, clear QUEUE_FULL"
clear_strobe_neighbour,assign events_queue_clear = (access_index == EVENTS_INDEX) && access_byte_write[1] && access_write_bits[1];,,assign events_queue_clear = (access_index == EVENTS_INDEX) && access_byte_write[0] && access_write_bits[1];,the clear takes pstrb[0] instead of pstrb[1]
clear_data_stuck_1,assign events_queue_clear = (access_index == EVENTS_INDEX) && access_byte_write[1] && access_write_bits[1];,,assign events_queue_clear = (access_index == EVENTS_INDEX) && access_byte_write[1] && 1'b1;,a write of 0 to bit 8 with pstrb[1] clears QUEUE_FULL
clear_data_inverted,assign events_queue_clear = (access_index == EVENTS_INDEX) && access_byte_write[1] && access_write_bits[1];,,assign events_queue_clear = (access_index == EVENTS_INDEX) && access_byte_write[1] && !access_write_bits[1];,a write of 0 to bit 8 clears QUEUE_FULL and a write of 1 does not
clear_data_neighbour,assign events_queue_clear = (access_index == EVENTS_INDEX) && access_byte_write[1] && access_write_bits[1];,,assign events_queue_clear = (access_index == EVENTS_INDEX) && access_byte_write[1] && access_write_bits[2];,the clear takes pwdata[9] instead of pwdata[8]
reset_dropped,if (rst),events_queue_full <= 1'b0;,if (1'b0),"rst_n no longer clears QUEUE_FULL, which also starts unknown"
read_bit_9,"EVENTS_INDEX:     read_value = {23'd0, events_queue_full && !access_error, 7'd0, events_dropped && !access_error};",,"EVENTS_INDEX:     read_value = {22'd0, events_queue_full && !access_error, 8'd0, events_dropped && !access_error};",QUEUE_FULL reads at bit 9
read_bit_7,"EVENTS_INDEX:     read_value = {23'd0, events_queue_full && !access_error, 7'd0, events_dropped && !access_error};",,"EVENTS_INDEX:     read_value = {24'd0, events_queue_full && !access_error, 6'd0, events_dropped && !access_error};",QUEUE_FULL reads at bit 7
read_error_dropped,"EVENTS_INDEX:     read_value = {23'd0, events_queue_full && !access_error, 7'd0, events_dropped && !access_error};",,"EVENTS_INDEX:     read_value = {23'd0, events_queue_full, 7'd0, events_dropped && !access_error};","a read of an unmapped address, which takes the EVENTS index, returns QUEUE_FULL"
read_live_queue,"EVENTS_INDEX:     read_value = {23'd0, events_queue_full && !access_error, 7'd0, events_dropped && !access_error};",,"EVENTS_INDEX:     read_value = {23'd0, queue_full && !access_error, 7'd0, events_dropped && !access_error};","bit 8 reads the queue's present state, so it drops once the queue has emptied"
read_dropped_at_bit_8,"EVENTS_INDEX:     read_value = {23'd0, events_queue_full && !access_error, 7'd0, events_dropped && !access_error};",,"EVENTS_INDEX:     read_value = {23'd0, events_dropped && !access_error, 7'd0, events_dropped && !access_error};",bit 8 reads DROPPED
id_version_2,localparam logic [31:0] BLOCK_ID = 32'h474D_4503;,,localparam logic [31:0] BLOCK_ID = 32'h474D_4502;,ID reads version 2
