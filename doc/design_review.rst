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

Review of the parser counting ECO
---------------------------------

The functional ECO of release 1.1 was reviewed once by reading, from the
requirements, the plan and the specification's parser, counter and
clock-gating sections. Its findings E1 to E5 are given in the following
table, with the failing case as the review gave it, what the release 1.0 RTL
does, the rule now in the specification, and the bench case or check that
covers it. E1, E2 and E4 are serious. The directed cases were run on the
release 1.0 RTL and on the patched RTL (record 016), and the status column
gives both.

+------+----------+------------------------------------+--------------------------------+----------------------+--------------+
| ID   | Severity | Failing case                       | Fix, or reason for none        | Covered by           | Status       |
+======+==========+====================================+================================+======================+==============+
| E1   | High     | The worked example of              | The end entry takes the first  | Bench run links: the | Fails on     |
|      |          | specification section 3 with 12    | free entry, and a beat that    | 12-PRB example, a    | release 1.0  |
|      |          | PRBs at W = 8, followed at once by | meets it is written only if a  | beat written behind  | RTL, links   |
|      |          | a multi-beat packet P. Cycle 10    | second entry is free. A lost   | the end entry, and   | PASS on      |
|      |          | starts with one free entry, which  | first beat counts once in      | two discards in one  | release 1.1  |
|      |          | the end entry and P's first beat   | DISCARD_SECTIONS through its   | cycle.               |              |
|      |          | both need. If the beat took it,    | own counter input.             |                      |              |
|      |          | PRBs 10 and 11 would be built from | Specification, section 3, and  |                      |              |
|      |          | beat 8 and P's header. Release 1.0 | Interface, section 5.4.        |                      |              |
|      |          | gives the end entry the entry, so  |                                |                      |              |
|      |          | no section is corrupted, but it    |                                |                      |              |
|      |          | loses every beat that meets a      |                                |                      |              |
|      |          | waiting end entry, even with two   |                                |                      |              |
|      |          | entries free, and counts P         |                                |                      |              |
|      |          | nowhere.                           |                                |                      |              |
+------+----------+------------------------------------+--------------------------------+----------------------+--------------+
| E2   | High     | The example with 13 PRBs: beat 9   | The rule is settled from the   | Bench run links: the | The 13-PRB   |
|      |          | is lost, and beat 10, the tlast,   | RTL: after a lost beat that is | 13-PRB example and   | case passes  |
|      |          | arrives while the end entry waits. | not a tlast, the parser        | the short-packet run | on both      |
|      |          | The finding expected beat 10 to be | discards from the next cycle   | at 5 beats in 8.     | RTLs. The    |
|      |          | lost and the parser to discard the | up to and including the next   |                      | short-packet |
|      |          | next packet up to its tlast.       | tlast, and a lost tlast ends   |                      | run fails on |
|      |          | Release 1.0 resynchronizes from    | its packet. Specification,     |                      | release 1.0  |
|      |          | the cycle after beat 9 and ends    | section 3.                     |                      | RTL, links   |
|      |          | the discard at any tlast on its    |                                |                      | PASS on      |
|      |          | input, so beat 10 ends it and the  |                                |                      | release 1.1  |
|      |          | next packet is received. The       |                                |                      |              |
|      |          | finding's cycle accounting does    |                                |                      |              |
|      |          | not hold for this RTL. One-beat    |                                |                      |              |
|      |          | packets lost to a full buffer in   |                                |                      |              |
|      |          | the short-packet run are counted   |                                |                      |              |
|      |          | nowhere in release 1.0.            |                                |                      |              |
+------+----------+------------------------------------+--------------------------------+----------------------+--------------+
| E3   | Medium   | New cells from a fresh synthesis   | The ECO places the fillers     | Vt mix check on the  | vt_mix PASS, |
|      |          | are LVT and land in rows whose     | again by the leakage ECO's     | ECO's layout.        | RVT 34.8%    |
|      |          | fillers the leakage ECO made RVT,  | rule, and the Vt mix and       |                      | and SLVT     |
|      |          | and the gates that the ECO removes | implant width checks run on    |                      | 2.1% of      |
|      |          | take RVT cells with them.          | its layout.                    |                      | cells, no    |
|      |          |                                    |                                |                      | implant run  |
|      |          |                                    |                                |                      | under 108 nm |
|      |          |                                    |                                |                      | (records 016 |
|      |          |                                    |                                |                      | and 017)     |
+------+----------+------------------------------------+--------------------------------+----------------------+--------------+
| E4   | Medium   | The new end-entry rule changes     | The change set is the fan-in   | Equivalence of the   | Equivalence  |
|      |          | when a parser entry loads, which   | cones of changed data pins and | ECO netlist with the | proven, scan |
|      |          | is the enable of its clock gate.   | of changed clock-gate enables. | patched netlist and  | shift and    |
|      |          | Copying only the changed data      | The gates stay and only their  | RTL, scan shift      | clock tree   |
|      |          | cones would copy nothing there,    | enables are reconnected. The   | through 16 chains,   | PASS         |
|      |          | and a counter behind a clock gate  | added flip-flops join existing | clock tree check.    | (records 016 |
|      |          | would miss a cycle whose only      | leaf nets of the core clock    |                      | and 017)     |
|      |          | event is the new one.              | and core scan chains. The      |                      |              |
|      |          |                                    | counters have no clock gate.   |                      |              |
+------+----------+------------------------------------+--------------------------------+----------------------+--------------+
| E5   | Low      | A core reset ends between two      | The counted event is a lost    | Bench runs           | Pass on both |
|      |          | packets, and the parser discards   | beat while no packet is open   | core_reset and       | RTLs,        |
|      |          | the next packet while it           | and the parser is not          | links: a core reset  | core_reset   |
|      |          | resynchronizes. A closing beat or  | discarding, unless it is a     | alone between        | and links    |
|      |          | a one-beat packet under 16 bytes   | tlast beat under 16 bytes.     | packets and a link   | PASS on      |
|      |          | lost at a full buffer starts no    | Discards while resynchronizing | flap behind an       | release 1.1  |
|      |          | section either.                    | stay uncounted.                | overflow, with their |              |
|      |          |                                    |                                | counts.              |              |
+------+----------+------------------------------------+--------------------------------+----------------------+--------------+

The changed sections of the specification and the interface were then read
by one reviewer who had only the requirements and those sections. The
findings F1 to F10 of that reading are given in the following table.

+------+----------+------------------------------------+--------------------------------+----------------------+--------------+
| ID   | Severity | Failing case                       | Fix, or reason for none        | Covered by           | Status       |
+======+==========+====================================+================================+======================+==============+
| F1   | High     | A packet was defined as open until | The specification now says     | Bench run links: the | links PASS   |
|      |          | its tlast is written, so a cut     | that a packet is open until    | 12-PRB example and   |              |
|      |          | packet whose tlast is then         | its tlast is written or lost   | the short-packet     |              |
|      |          | discarded or lost stays open and   | or it is cut. The RTL clears   | run.                 |              |
|      |          | could be cut a second time, with a | the open state at every cut.   |                      |              |
|      |          | second end entry and a second      |                                |                      |              |
|      |          | count.                             |                                |                      |              |
+------+----------+------------------------------------+--------------------------------+----------------------+--------------+
| F2   | Medium   | The rule mixed rx pin cycles and   | All cycles of the rule are     | Bench run links: the | links PASS   |
|      |          | parser cycles, so "from the next   | parser cycles, and a discard   | 13-PRB example.      |              |
|      |          | cycle" could start the discard a   | starts in the cycle after the  |                      |              |
|      |          | cycle early and lose beat 10 of    | loss. Specification, section   |                      |              |
|      |          | the 13-PRB example.                | 3.                             |                      |              |
+------+----------+------------------------------------+--------------------------------+----------------------+--------------+
| F3   | Medium   | The step table has no row for the  | Not a fault: the end entry is  | Bench run links: end | links PASS   |
|      |          | end entry, so it is not clear      | a tlast beat with no bytes,    | markers of the 12-   |              |
|      |          | which step frees it.               | and the specification now says | and 13-PRB examples. |              |
|      |          |                                    | so, so the tlast rows of the   |                      |              |
|      |          |                                    | table apply.                   |                      |              |
+------+----------+------------------------------------+--------------------------------+----------------------+--------------+
| F4   | Medium   | After a core reset it is not       | Stated as intended behaviour   | Bench run            | core_reset   |
|      |          | stated which first beat ends       | in specification section 3:    | core_reset: a core   | PASS         |
|      |          | resynchronization, and the         | the first packet after a core  | reset alone between  |              |
|      |          | upstream hop sends no closing beat | reset, unless a closing beat   | packets.             |              |
|      |          | after this block's reset, so the   | comes first, is discarded and  |                      |              |
|      |          | first whole packet is discarded    | not counted.                   |                      |              |
|      |          | uncounted.                         |                                |                      |              |
+------+----------+------------------------------------+--------------------------------+----------------------+--------------+
| F5   | Low      | The sentence that a tlast up to    | Rewritten: a tlast that        | Text only.           | Done         |
|      |          | the end entry's cycle ends the     | arrives while the end entry    |                      |              |
|      |          | packet implied a bound that does   | waits ends the discard, and    |                      |              |
|      |          | not exist, and "as usual" ignored  | the next first beat follows    |                      |              |
|      |          | a waiting end entry.               | the rule for a waiting end     |                      |              |
|      |          |                                    | entry.                         |                      |              |
+------+----------+------------------------------------+--------------------------------+----------------------+--------------+
| F6   | Low      | The step table row for a packet    | The row now names the first    | Text only.           | Done         |
|      |          | without a section also matched the | beat of the packet.            |                      |              |
|      |          | tlast beat of a normal packet.     |                                |                      |              |
+------+----------+------------------------------------+--------------------------------+----------------------+--------------+
| F7   | Low      | Sections 4.4 and 5.4 did not carry | Section 4.4 now defers to the  | Text only.           | Done         |
|      |          | the exceptions of section 3.       | rule of section 3, and the     |                      |              |
|      |          |                                    | SHORT_SECTIONS row names a     |                      |              |
|      |          |                                    | section not yet complete.      |                      |              |
+------+----------+------------------------------------+--------------------------------+----------------------+--------------+
| F8   | Low      | The worked example left out that   | Both conditions are stated.    | Bench run links:     | links PASS   |
|      |          | it needs at least 11 PRBs and that | The short-packet run within 5  | short-packet run.    |              |
|      |          | a first beat in cycle 11 is taken  | beats in 8 is the bench case   |                      |              |
|      |          | only after a one-beat packet.      | for lawful traffic.            |                      |              |
+------+----------+------------------------------------+--------------------------------+----------------------+--------------+
| F9   | Low      | A packet whose first beat is not a | Not a fault: every beat but a  | None needed.         | Not a fault  |
|      |          | tlast and holds under 16 bytes is  | tlast is full (specification,  |                      |              |
|      |          | not covered.                       | section 4.1), so such a beat   |                      |              |
|      |          |                                    | cannot occur.                  |                      |              |
+------+----------+------------------------------------+--------------------------------+----------------------+--------------+
| F10  | Low      | The cycle in which each parser     | Not changed: the counters are  | Bench run ctl_reset. | ctl_reset    |
|      |          | event reaches its counter is not   | read after traffic stops, and  |                      | PASS         |
|      |          | given, so counts after a ctl_rst_n | an event in flight during a    |                      |              |
|      |          | in mid-traffic cannot be predicted | clear may or may not count.    |                      |              |
|      |          | exactly.                           | The bench clears only between  |                      |              |
|      |          |                                    | cases.                         |                      |              |
+------+----------+------------------------------------+--------------------------------+----------------------+--------------+

That reading also found sound the worked example's cycle arithmetic, that
packets of 1 to 39 PRBs at W = 8 to 16 within 5 beats in 8 never occupy more
than 3 entries, that a cut always leaves room for its end entry, that every
beat that arrives while an end entry waits has one outcome, and that each
packet counts once.

Review of the timing ECO (release 1.2)
--------------------------------------

The timing ECO of release 1.2 was reviewed once by reading, from the
requirements, the plan, the release 1.1 records, the integration notes, the
constraints and the release 1.1 ECO script. Its findings T1 to T5 are given
in the following table, with the check or run that covers each. T1, T2 and
T3 are serious. Record 018 gives the paths read before the change, each
trial and the checks of the last. No release run has been made.

+------+----------+------------------------------------+--------------------------------+----------------------+--------------+
| ID   | Severity | Failing case                       | Fix, or reason for none        | Covered by           | Status       |
+======+==========+====================================+================================+======================+==============+
| T1   | High     | The worst path of release 1.1 is   | lost_pulses[0..1] move beside  | Sign-off slack at SS | Met: setup   |
|      |          | rst_n to lost_pulses[1] (+9.0 ps), | the pulse registers that feed  | with the reset       | at SS +36.3  |
|      |          | on a WB parser clock leaf about    | the same counters, onto their  | endpoints listed;    | ps; rst_n    |
|      |          | 21 ps later than the counters'.    | free-running leaf outside the  | the model comparison | setup arc    |
|      |          | A leaf change alone cuts the       | port guard, with their clear   | of the reset arcs.   | within 2 ps. |
|      |          | reset path's capture time. The     | gates, and lost_pulses[1]'s    |                      | ctl_rst_n    |
|      |          | plan blamed the counters' clear.   | gate takes its neighbour's     |                      | +4.8 ps at   |
|      |          |                                    | clear net.                     |                      | FF, waived   |
+------+----------+------------------------------------+--------------------------------+----------------------+--------------+
| T2   | High     | Port arcs moved with no cell on    | Every net whose pins are       | The port wire check  | Port nets    |
|      |          | them changed (drop_wb_data[38]     | release 1.0's gets release     | and its fault; the   | equal release|
|      |          | +7.0 ps at SS, ins_eb_data[376]    | 1.0's wires back after         | model comparison.    | 1.0's. Arcs  |
|      |          | -11.2 ps) through rerouted         | routing, other unchanged nets  |                      | whose        |
|      |          | neighbours, and release 1.2's own  | release 1.1's, and only the    |                      | neighbours   |
|      |          | routing would move port wires      | nets that the ECO changed are  |                      | release 1.1  |
|      |          | again.                             | routed around them.            |                      | removed stay |
|      |          |                                    |                                |                      | moved        |
+------+----------+------------------------------------+--------------------------------+----------------------+--------------+
| T3   | High     | The model comparison read one      | Every table point at every     | compare_models       | Not met: 14  |
|      |          | table point, only reported, and    | corner: delays within 2 ps     | against release 1.0, | pin arcs     |
|      |          | gave no direction for delays.      | either way, constraints at     | held, and against    | beyond 2 ps, |
|      |          |                                    | most 2 ps above release 1.0's; | release 1.1,         | each waived  |
|      |          |                                    | a failing check with a planted | reported; its fault. | with a bound |
|      |          |                                    | arc, also reporting against    |                      | and cause    |
|      |          |                                    | release 1.1.                   |                      |              |
+------+----------+------------------------------------+--------------------------------+----------------------+--------------+
| T4   | Medium   | The goals cited the frozen         | Goals in both modes at SS, TT  | Sign-off's goals.    | Met but FF   |
|      |          | layout's figures and had none at   | and FF at release 1.0's        |                      | setup,       |
|      |          | TT.                                | figures of run 014.            |                      | +169.5 ps    |
|      |          |                                    |                                |                      | against      |
|      |          |                                    |                                |                      | +169.9 ps    |
+------+----------+------------------------------------+--------------------------------+----------------------+--------------+
| T5   | Medium   | The plan's example RTL change      | No RTL change: the paths were  | Sign-off's bench and | No second    |
|      |          | counts 1 where a parser discard    | closed in the layout, so       | equivalence on the   | patch        |
|      |          | and a lost first beat meet in one  | release 1.2 implements release |                      |              |
|      |          | cycle, against 2 today.            | 1.1's patched RTL unchanged.   | patched RTL.         |              |
+------+----------+------------------------------------+--------------------------------+----------------------+--------------+
