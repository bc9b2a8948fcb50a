==========================
Pearlite-ADM Design Review
==========================

The plan was reviewed before design work, from the requirements and the plan
alone, by working concrete cases through it and recomputing its budgets. A
second reading of the corrected plan found four more cases. Each fault found is
given in the following table with its failing case, its severity, the fix now
in the Pearlite-ADM Specification or the reason for none, and the test or run
that covers it. Findings R1 to R9 and S1 to S4 are serious, and R10 was found
not to be a fault. The status column records how far each covering run has
got.

+------+----------+------------------------------------+--------------------------------+----------------------+--------------+
| ID   | Severity | Failing case                       | Fix, or reason for none        | Covered by           | Status       |
+======+==========+====================================+================================+======================+==============+
| R1   | High     | The west link goes down at beat 20 | A link change is a section     | Bench run links.     | links PASS   |
|      |          | of a 100-beat EB section that is   | event. The parser ends the     | Model check: every   |              |
|      |          | already leaving in bypass. No      | open section short at          | egress packet is     |              |
|      |          | tlast follows, the east tx stays   | link-down and discards up to   | whole or ended       |              |
|      |          | inside the packet, WB traffic      | the next tlast after link-up.  | short, no tail       |              |
|      |          | wrapped onto the east port waits   | The egress starts a packet     | without its header.  |              |
|      |          | behind it, and the WB buffer       | only on an up port, cuts and   |                      |              |
|      |          | overflows in about 640 cycles. A   | discards a packet whose port   |                      |              |
|      |          | returning link appends new beats   | goes down, and sends a closing |                      |              |
|      |          | to the open section, and a tx      | beat after every link-up.      |                      |              |
|      |          | packet cut by its own link sends   |                                |                      |              |
|      |          | its tail without a header.         |                                |                      |              |
+------+----------+------------------------------------+--------------------------------+----------------------+--------------+
| R2   | High     | A 16-cycle core reset in           | After a core reset each parser | Bench run            | core_reset   |
|      |          | mid-traffic. The first rx beat     | discards up to and including   | core_reset, with an  | PASS         |
|      |          | after it is beat 57 of 100 and is  | the next tlast, each insert    | access in the first  |              |
|      |          | parsed as a header, the insert     | port discards records until a  | cycle after the      |              |
|      |          | port restarts on PRB 6 of 10, and  | header, and each egress sends  | reset.               |              |
|      |          | the tx packet cut at beat 40 is    | a closing beat first.          |                      |              |
|      |          | continued by the next section, so  |                                |                      |              |
|      |          | the next hop sees two sections     |                                |                      |              |
|      |          | under one header.                  |                                |                      |              |
+------+----------+------------------------------------+--------------------------------+----------------------+--------------+
| R3   | High     | The drop sink holds ready low for  | Units ahead of the merge       | Bench run            | drop_ready   |
|      |          | 8 cycles. The stall reaches the    | buffer never stall. The parser | drop_ready, with     | PASS         |
|      |          | ring input register, which cannot  | has an input buffer of at      | gaps shorter and     |              |
|      |          | stall, and 5 beats are             | least 4 beats and the drop     | longer than the FIFO |              |
|      |          | overwritten, which splits the next | port a FIFO of 8 records. A    | and bursts at every  |              |
|      |          | passing section. A 5-beat burst    | dropped section that meets a   | phase.               |              |
|      |          | also needs about 35 bytes of       | full FIFO is ended short or    |                      |              |
|      |          | parser slack with ready high.      | discarded and counted.         |                      |              |
+------+----------+------------------------------------+--------------------------------+----------------------+--------------+
| R4   | High     | At W = 8 with a 16-byte header,    | Latency is defined per egress  | Bench run latency,   | latency PASS |
|      |          | PRB 0 ends in the second ingress   | beat from the last ingress     | which prints the     |              |
|      |          | beat. With beats in cycles 4 and 8 | beat whose bytes it carries,   | latency figure held  |              |
|      |          | of the 5-in-8 pattern the first    | with equal widths, no inserts  | by the goal of 19.   |              |
|      |          | egress beat waits 4 cycles and     | and every burst phase. The     | Measured 18.         |              |
|      |          | takes 20 cycles against 19. At     | stages sum to 13 cycles, with  |                      |              |
|      |          | W = 16 bunched beats are held by   | the verdict applied in the     |                      |              |
|      |          | the egress limit, giving 21. The   | decompressor, a one-cycle      |                      |              |
|      |          | plan also claimed that the egress  | merge bypass and the egress    |                      |              |
|      |          | adds no delay.                     | decision loading the ring      |                      |              |
|      |          |                                    | output register, which leaves  |                      |              |
|      |          |                                    | 6 for the egress limit and the |                      |              |
|      |          |                                    | PRB wait. The claim is         |                      |              |
|      |          |                                    | withdrawn.                     |                      |              |
+------+----------+------------------------------------+--------------------------------+----------------------+--------------+
| R5   | High     | A 1-PRB passing section is         | A section is a header record   | Bench runs buffer    | buffer PASS  |
|      |          | buffered during an insert, and a   | of 384 bits (tag bit 31)       | (1-PRB sections      | rules PASS   |
|      |          | 1-PRB section is inserted. Each    | followed by its PRB records,   | through the buffer), | inserts PASS |
|      |          | has one 32-bit tag with 30 free    | in the buffer and on both      | rules (dropped) and  |              |
|      |          | bits, but its header needs at      | local ports. Admission counts  | inserts (inserted).  |              |
|      |          | least 64. Storing headers beside   | the header record.             |                      |              |
|      |          | the buffer would cost about 32,000 |                                |                      |              |
|      |          | flip-flops.                        |                                |                      |              |
+------+----------+------------------------------------+--------------------------------+----------------------+--------------+
| R6   | Medium   | Back-to-back 24-PRB passing        | An insert starts only in a     | Bench run inserts    | inserts PASS |
|      |          | sections and no drops. Each insert | gap, when the buffer is empty  | (full ring with a    |              |
|      |          | pushes one passing section into    | and no passing section is in   | waiting insert       |              |
|      |          | the buffer, which never drains at  | progress or waiting at the     | source, no passing   |              |
|      |          | full ingress. After 21 inserts it  | merge input.                   | section discarded).  |              |
|      |          | holds 504 records, and from then   |                                | Model check: an      |              |
|      |          | on every insert costs a passing    |                                | insert starts only   |              |
|      |          | section.                           |                                | in a gap.            |              |
+------+----------+------------------------------------+--------------------------------+----------------------+--------------+
| R7   | Medium   | At LANES = 6 a 100-PRB section at  | Below 12 lanes the neighbors   | None for pacing, as  | random PASS  |
|      |          | the 5-in-8 cadence leaves a 38-PRB | would pace the ring and an     | LANES = 6 is not     |              |
|      |          | backlog ahead of the merge buffer, | overrun would end the section  | built. Rx overrun in |              |
|      |          | which has no storage there, so the | short. Only LANES = 12 is      | bench run random.    |              |
|      |          | section is split.                  | built, because the 200 Gb/s    |                      |              |
|      |          |                                    | goal needs it, so no pacing is |                      |              |
|      |          |                                    | needed. An rx overrun beyond 5 |                      |              |
|      |          |                                    | in 8 still ends the section    |                      |              |
|      |          |                                    | short.                         |                      |              |
+------+----------+------------------------------------+--------------------------------+----------------------+--------------+
| R8   | Medium   | Each bank is at least 141 µm wide, | A center column of 12 µm       | Placement run record | floorplan    |
|      |          | so wrap register stages at one and | between the banks holds the    | with the wrap stages | PASS, 205 µm |
|      |          | two thirds of the width land on    | clock entry, one register      | in the center column | longest      |
|      |          | macros, and the nearest channel    | stage of each wrap bus and the | and their segment    | segment      |
|      |          | sites leave a segment of about     | repeaters of the crossing      | lengths. CI          | (records 012 |
|      |          | 216 µm.                            | local ports.                   | floorplan check.     | and 014)     |
+------+----------+------------------------------------+--------------------------------+----------------------+--------------+
| R9   | Medium   | The macros need 50 ps of hold on   | The macro clock pins are       | Clock tree run       | lead 35 to   |
|      |          | every input. Clocked with the      | clocked about 40 ps early on   | record with the      | 47 ps at SS, |
|      |          | flip-flops, each of about 1,700    | purpose. The offset is stated  | macro offset and the | 786 input    |
|      |          | write nets needs about two hold    | in the specification and       | hold buffer count.   | buffers      |
|      |          | buffers in the 6 µm pin channels.  | reported beside the skew.      |                      | (records 008 |
|      |          |                                    |                                |                      | and 012)     |
+------+----------+------------------------------------+--------------------------------+----------------------+--------------+
| R10  | Not a    | The 380 ps insertion delay counted | No fault. Port budgets count   | Sign-off timing and  | clocks PASS, |
|      | fault    | against the port budgets gives     | from the mean clock arrival at | clock checks.        | slack PASS   |
|      |          | ring outputs at -50 ps and ring    | the port registers, because    |                      | (records 014 |
|      |          | inputs failing hold by 91 ps.      | the neighbors have matched     |                      | and 015)     |
|      |          |                                    | insertion. The port registers  |                      |              |
|      |          |                                    | are held within 30 ps of the   |                      |              |
|      |          |                                    | mean.                          |                      |              |
+------+----------+------------------------------------+--------------------------------+----------------------+--------------+
| S1   | High     | An insert source that pauses       | The insert port counts idle    | Bench run inserts.   | inserts PASS |
|      |          | mid-section blocks its direction.  | cycles with ready high over an |                      |              |
|      |          | With EB at full rate, a 100-PRB    | open section and at            |                      |              |
|      |          | insert whose source stops after 10 | numPrb + 16 ends it short with |                      |              |
|      |          | PRBs holds the merge, passing      | a marker, then discards        |                      |              |
|      |          | sections fill the 512-record       | records to the next header. A  |                      |              |
|      |          | buffer in about 640 cycles and are | header in an open section ends |                      |              |
|      |          | then discarded, and a restart with | that section short and starts  |                      |              |
|      |          | a new header is undefined.         | its own.                       |                      |              |
+------+----------+------------------------------------+--------------------------------+----------------------+--------------+
| S2   | High     | During wrap, local inserts         | While a port carries wrapped   | Bench runs inserts   | inserts PASS |
|      |          | displace passing traffic. With the | traffic, the other direction   | and links. Model     | links PASS   |
|      |          | east link down, EB wraps onto the  | starts an insert only when no  | check: an insert     |              |
|      |          | west egress and fills it. WB has   | wrapped section is in progress | starts only in a     |              |
|      |          | no ring ingress, so its merge      | or waiting there and the       | gap.                 |              |
|      |          | always sees a gap and keeps        | wrapping direction's merge     |                      |              |
|      |          | inserting, alternation gives EB    | buffer is empty.               |                      |              |
|      |          | half of the port, and EB's buffer  |                                |                      |              |
|      |          | overflows after about              |                                |                      |              |
|      |          | 1,280 cycles.                      |                                |                      |              |
+------+----------+------------------------------------+--------------------------------+----------------------+--------------+
| S3   | High     | After a core reset the next hop    | The egress sends the closing   | Bench runs           | core_reset   |
|      |          | can stay blocked, because the      | beat as soon as the reset ends | core_reset and       | PASS         |
|      |          | closing beat waits for traffic to  | with the link up, and whenever | links. Model check:  | links PASS   |
|      |          | send.                              | the link comes up, whether or  | no section beat      |              |
|      |          |                                    | not a section waits.           | falls into the next  |              |
|      |          |                                    |                                | hop's                |              |
|      |          |                                    |                                | resynchronization.   |              |
+------+----------+------------------------------------+--------------------------------+----------------------+--------------+
| S4   | Medium   | The 5-cycle latency margin is      | The egress decision loads the  | Bench run latency,   | latency PASS |
|      |          | fully used at W = 16, where the    | ring output register, so 13    | held by the goal of  |              |
|      |          | egress beat that carries a PRB's   | stages remain, and they are a  | 19 cycles. Measured  |              |
|      |          | exponent waits for the PRB to      | hard limit: no stage may be    | 18.                  |              |
|      |          | complete and the 5-in-8 limit      | added during timing closure.   |                      |              |
|      |          | holds the bunched beats. One added | The latency run sweeps every   |                      |              |
|      |          | register misses the 19-cycle       | burst phase at W = 8 and       |                      |              |
|      |          | budget.                            | W = 16.                        |                      |              |
+------+----------+------------------------------------+--------------------------------+----------------------+--------------+

The review also found the following sound: the macro area of 18,258 µm² and
the 312 x 156 µm core at 60% utilization, one-port buffer slots at one record
per cycle, twelve lanes (270 Gb/s at W = 8) against the ring's 216 Gb/s, the
218 ps buffer read, the input path arithmetic, the exponent rule, the pin
counts per edge and the cell count against the sign-off capacity.
