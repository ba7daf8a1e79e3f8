// Host side of harness_top: control socket, ADC shot blocks, link frame log and the TAP bridge

#include <arpa/inet.h>
#include <cerrno>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <ctime>
#include <deque>
#include <fcntl.h>
#include <linux/if_tun.h>
#include <net/if.h>
#include <poll.h>
#include <csignal>
#include <string>
#include <sys/ioctl.h>
#include <sys/prctl.h>
#include <sys/socket.h>
#include <sys/un.h>
#include <unistd.h>
#include <vector>

namespace {

struct Trigger {
    uint32_t sample;
    uint16_t width;
    uint8_t slot;
};

struct Block {
    int id = 0;
    std::vector<uint32_t> words;
    std::vector<Trigger> triggers;
    size_t next = 0;
    long long first_count = -1;
    long long start_ps = -1;
    long long end_ps = -1;
    int pattern_samples = 0;
    std::vector<long long> edge_ps;
};

struct TriggerEdge {
    int block;
    int index;
    long long time_ps;
};

struct LinkFrame {
    long long start_ps;
    int shot, overrun, states, levels, parity_good, reserved;
    int trigger;
};

enum class Wait { none, play, idle, run };

struct Client {
    int fd = -1;
    std::string input;
    Wait wait = Wait::none;
    int block = 0;
    long long until_ps = 0;
};

struct DropRule {
    int count = 0;
    int port = -1;
};

const char *const MAGIC = "QRDB";
const int MAX_FRAME = 1518;

std::string control_path;
std::string frames_path;
int listen_fd = -1;
int tap_fd = -1;
FILE *frames_file = nullptr;
std::vector<Client> clients;

std::deque<Block> queued;          // waiting or playing, front first
std::vector<Block> played;
int next_block_id = 1;
std::vector<TriggerEdge> edges;
std::vector<LinkFrame> frames;

std::vector<uint8_t> host_frame;   // from the TAP device, waiting for room in the PHY model
bool host_frame_ready = false;
std::vector<uint8_t> board_frame;  // from the PHY model, being collected

DropRule drop_to_board, drop_from_board;
long long frames_to_board = 0, frames_from_board = 0, dropped_to_board = 0, dropped_from_board = 0;
long long tap_write_errors = 0;
long long last_activity_ps = 0;
long long now_ps = 0;
long long dco_stop_until_ps = 0;

bool stop_requested = false;
double wall_start = 0.0;
double last_client_wall = 0.0;
double abandon_seconds = 120.0;

double wall_seconds() {
    timespec now;
    clock_gettime(CLOCK_MONOTONIC, &now);
    return now.tv_sec + now.tv_nsec * 1e-9;
}

double cpu_seconds() {
    timespec now;
    clock_gettime(CLOCK_PROCESS_CPUTIME_ID, &now);
    return now.tv_sec + now.tv_nsec * 1e-9;
}

void send_text(Client &client, const std::string &text) {
    size_t done = 0;
    while (done < text.size()) {
        ssize_t sent = send(client.fd, text.data() + done, text.size() - done, MSG_NOSIGNAL);
        if (sent < 0 && (errno == EAGAIN || errno == EINTR)) {
            pollfd entry{client.fd, POLLOUT, 0};
            poll(&entry, 1, 100);
            continue;
        }
        if (sent <= 0) return;
        done += static_cast<size_t>(sent);
    }
}

std::vector<std::string> split(const std::string &line) {
    std::vector<std::string> words;
    std::string word;
    for (char c : line) {
        if (c == ' ' || c == '\t' || c == '\r') {
            if (!word.empty()) words.push_back(word);
            word.clear();
        } else {
            word += c;
        }
    }
    if (!word.empty()) words.push_back(word);
    return words;
}

// Block file: "QRDB", version 1, sample count, trigger count (uint32 each, little-endian), then
// per trigger its sample (uint32), width in samples (uint16), slot (uint8) and a pad byte, then
// per sample I and Q (int16, 12-bit range)
bool load_block(const std::string &path, Block &block, std::string &error) {
    FILE *file = fopen(path.c_str(), "rb");
    if (!file) {
        error = "cannot open " + path + ": " + strerror(errno);
        return false;
    }
    char magic[4];
    uint32_t header[3];
    bool good = fread(magic, 1, 4, file) == 4 && memcmp(magic, MAGIC, 4) == 0 &&
                fread(header, sizeof(uint32_t), 3, file) == 3 && header[0] == 1;
    if (!good) {
        fclose(file);
        error = path + " is not a version 1 block file";
        return false;
    }
    uint32_t samples = header[1], trigger_count = header[2];
    if (samples == 0 || samples > (1u << 26) || trigger_count > samples) {
        fclose(file);
        error = "block of " + std::to_string(samples) + " samples and " + std::to_string(trigger_count) + " triggers";
        return false;
    }
    for (uint32_t k = 0; k < trigger_count; k++) {
        uint8_t entry[8];
        if (fread(entry, 1, 8, file) != 8) {
            fclose(file);
            error = path + " ends inside its trigger list";
            return false;
        }
        Trigger trigger;
        trigger.sample = entry[0] | entry[1] << 8 | entry[2] << 16 | static_cast<uint32_t>(entry[3]) << 24;
        trigger.width = static_cast<uint16_t>(entry[4] | entry[5] << 8);
        trigger.slot = entry[6];
        block.triggers.push_back(trigger);
    }
    std::vector<int16_t> values(2 * static_cast<size_t>(samples));
    if (fread(values.data(), sizeof(int16_t), values.size(), file) != values.size()) {
        fclose(file);
        error = path + " holds fewer samples than its header gives";
        return false;
    }
    fclose(file);

    block.words.resize(samples);
    for (uint32_t n = 0; n < samples; n++) {
        int value_i = values[2 * n], value_q = values[2 * n + 1];
        if (value_i < -2048 || value_i > 2047 || value_q < -2048 || value_q > 2047) {
            error = "sample " + std::to_string(n) + " outside 12 bits";
            return false;
        }
        block.words[n] = (static_cast<uint32_t>(value_i) & 0xFFF) << 12 | (static_cast<uint32_t>(value_q) & 0xFFF);
    }

    // Trigger pulses as the interface gives them: at least 16 ns high and 16 ns low, in order,
    // inside the block. A slot-1 trigger rises in slot 1 of the sample before its trigger sample.
    long long previous_end = -1;
    for (size_t k = 0; k < block.triggers.size(); k++) {
        const Trigger &trigger = block.triggers[k];
        long long rise = static_cast<long long>(trigger.sample) - trigger.slot;
        std::string name = "trigger " + std::to_string(k);
        if (trigger.slot > 1 || rise < 0 || trigger.width < 4 ||
            static_cast<long long>(trigger.sample) + trigger.width > samples) {
            error = name + " has a bad slot, width or position";
            return false;
        }
        if (previous_end >= 0 && rise - previous_end < 4) {
            error = name + " rises less than 4 samples after the previous pulse";
            return false;
        }
        previous_end = static_cast<long long>(trigger.sample) + trigger.width;
        if (trigger.slot == 1) block.words[rise] |= 1u << 26;
        for (uint32_t n = trigger.sample; n < trigger.sample + trigger.width; n++) block.words[n] |= 3u << 26;
    }
    return true;
}

const Block *find_block(int id) {
    for (const Block &block : played)
        if (block.id == id) return &block;
    return nullptr;
}

std::string block_answer(const Block &block) {
    std::string text = "OK block=" + std::to_string(block.id) + " first_sample=" + std::to_string(block.first_count) +
                       " start_ps=" + std::to_string(block.start_ps) + " end_ps=" + std::to_string(block.end_ps) +
                       " pattern_samples=" + std::to_string(block.pattern_samples) + " triggers=";
    for (size_t k = 0; k < block.edge_ps.size(); k++) text += (k ? "," : "") + std::to_string(block.edge_ps[k]);
    if (block.edge_ps.empty()) text += "-";
    return text + "\n";
}

std::string frame_line(size_t index) {
    const LinkFrame &frame = frames[index];
    char text[256];
    long long trigger_ps = frame.trigger >= 0 ? edges[frame.trigger].time_ps : -1;
    snprintf(text, sizeof(text),
             "frame=%zu trigger=%d trigger_ps=%lld start_ps=%lld shot=%d overrun=%d states=%04x levels=%04x parity=%s "
             "reserved=%d\n",
             index, frame.trigger, trigger_ps, frame.start_ps, frame.shot, frame.overrun, frame.states, frame.levels,
             frame.parity_good ? "good" : "bad", frame.reserved);
    return text;
}

bool quiet() {
    return queued.empty() && !host_frame_ready;
}

void handle_line(Client &client, const std::string &line) {
    std::vector<std::string> words = split(line);
    if (words.empty()) return;
    const std::string &command = words[0];

    if (command == "PING") {
        send_text(client, "OK harness\n");
    } else if (command == "TIME") {
        send_text(client, "OK " + std::to_string(now_ps) + "\n");
    } else if (command == "PLAY" && words.size() == 2) {
        Block block;
        std::string error;
        if (!load_block(words[1], block, error)) {
            send_text(client, "ERR " + error + "\n");
            return;
        }
        block.id = next_block_id++;
        client.wait = Wait::play;
        client.block = block.id;
        queued.push_back(std::move(block));
    } else if (command == "IDLE") {
        long long quiet_ns = words.size() > 1 ? atoll(words[1].c_str()) : 10000;
        client.wait = Wait::idle;
        client.until_ps = quiet_ns * 1000;
    } else if (command == "RUN" && words.size() == 2) {
        client.wait = Wait::run;
        client.until_ps = now_ps + atoll(words[1].c_str()) * 1000;
    } else if (command == "FRAMES") {
        size_t first = words.size() > 1 ? static_cast<size_t>(atoll(words[1].c_str())) : 0;
        size_t count = first < frames.size() ? frames.size() - first : 0;
        std::string text = "OK " + std::to_string(count) + "\n";
        for (size_t index = first; index < frames.size(); index++) text += frame_line(index);
        send_text(client, text);
    } else if (command == "DROP" && (words.size() == 3 || words.size() == 4)) {
        DropRule rule;
        rule.count = atoi(words[2].c_str());
        rule.port = words.size() == 4 ? static_cast<int>(strtol(words[3].c_str(), nullptr, 0)) : -1;
        if (words[1] == "to_board") {
            drop_to_board = rule;
        } else if (words[1] == "from_board") {
            drop_from_board = rule;
        } else {
            send_text(client, "ERR direction is to_board or from_board\n");
            return;
        }
        send_text(client, "OK\n");
    } else if (command == "DCO_STOP" && words.size() == 2) {
        dco_stop_until_ps = now_ps + atoll(words[1].c_str()) * 1000;
        send_text(client, "OK " + std::to_string(dco_stop_until_ps) + "\n");
    } else if (command == "STATS") {
        char text[512];
        double wall = wall_seconds() - wall_start;
        snprintf(text, sizeof(text),
                 "OK time_ps=%lld wall_s=%.3f cpu_s=%.3f to_board=%lld from_board=%lld dropped_to_board=%lld "
                 "dropped_from_board=%lld tap_write_errors=%lld link_frames=%zu triggers=%zu\n",
                 now_ps, wall, cpu_seconds(), frames_to_board, frames_from_board, dropped_to_board, dropped_from_board,
                 tap_write_errors, frames.size(), edges.size());
        send_text(client, text);
    } else if (command == "STOP") {
        send_text(client, "OK\n");
        stop_requested = true;
    } else {
        send_text(client, "ERR unknown command '" + line + "'\n");
    }
}

void finish_waits() {
    for (Client &client : clients) {
        if (client.fd < 0) continue;
        if (client.wait == Wait::play) {
            const Block *block = find_block(client.block);
            if (!block) continue;
            send_text(client, block_answer(*block));
        } else if (client.wait == Wait::idle) {
            if (!quiet() || now_ps - last_activity_ps < client.until_ps) continue;
            send_text(client, "OK " + std::to_string(now_ps) + "\n");
        } else if (client.wait == Wait::run) {
            if (now_ps < client.until_ps) continue;
            send_text(client, "OK " + std::to_string(now_ps) + "\n");
        } else {
            continue;
        }
        client.wait = Wait::none;
    }
}

void read_clients() {
    while (true) {
        int fd = accept4(listen_fd, nullptr, nullptr, SOCK_NONBLOCK | SOCK_CLOEXEC);
        if (fd < 0) break;
        Client client;
        client.fd = fd;
        clients.push_back(client);
    }
    for (Client &client : clients) {
        if (client.fd < 0) continue;
        char buffer[4096];
        while (true) {
            ssize_t count = recv(client.fd, buffer, sizeof(buffer), 0);
            if (count > 0) {
                client.input.append(buffer, static_cast<size_t>(count));
                continue;
            }
            if (count == 0 || (errno != EAGAIN && errno != EINTR)) {
                close(client.fd);
                client.fd = -1;
            }
            break;
        }
        // one command at a time: a waiting command holds back the lines after it
        size_t end;
        while (client.fd >= 0 && client.wait == Wait::none && (end = client.input.find('\n')) != std::string::npos) {
            std::string line = client.input.substr(0, end);
            client.input.erase(0, end + 1);
            handle_line(client, line);
        }
    }
    std::vector<Client> open_clients;
    for (Client &client : clients)
        if (client.fd >= 0) open_clients.push_back(client);
    clients.swap(open_clients);
    if (!clients.empty()) last_client_wall = wall_seconds();
}

// UDP port of an IPv4 frame, destination or source, or -1
int udp_port(const std::vector<uint8_t> &frame, bool destination) {
    if (frame.size() < 42 || frame[12] != 0x08 || frame[13] != 0x00 || frame[23] != 17) return -1;
    size_t header = static_cast<size_t>(frame[14] & 0x0F) * 4;
    size_t offset = 14 + header + (destination ? 2 : 0);
    if (offset + 2 > frame.size()) return -1;
    return frame[offset] << 8 | frame[offset + 1];
}

bool take_drop(DropRule &rule, const std::vector<uint8_t> &frame, bool to_board) {
    if (rule.count <= 0) return false;
    if (rule.port >= 0 && udp_port(frame, to_board) != rule.port) return false;
    rule.count--;
    return true;
}

}  // namespace

extern "C" int harness_open(const char *control, const char *tap_name, const char *frames_log) {
    wall_start = wall_seconds();
    last_client_wall = wall_start;

    // the simulation ends with the process that started it, so none is left running on its own
    prctl(PR_SET_PDEATHSIG, SIGTERM);
    const char *abandon = getenv("HARNESS_ABANDON_SECONDS");
    if (abandon) abandon_seconds = atof(abandon);

    // The TAP device may only live in a namespace that holds nothing else but lo, so that no frame
    // has a route out of it
    struct if_nameindex *names = if_nameindex();
    if (!names) {
        fprintf(stderr, "HARNESS FAIL: cannot list the network interfaces: %s\n", strerror(errno));
        return 1;
    } else {
        for (struct if_nameindex *entry = names; entry->if_index != 0; entry++)
            if (strcmp(entry->if_name, "lo") != 0 && strcmp(entry->if_name, tap_name) != 0) {
                fprintf(stderr, "HARNESS FAIL: the namespace also holds interface %s\n", entry->if_name);
                if_freenameindex(names);
                return 1;
            }
        if_freenameindex(names);
    }

    tap_fd = open("/dev/net/tun", O_RDWR | O_NONBLOCK | O_CLOEXEC);
    if (tap_fd < 0) {
        fprintf(stderr, "HARNESS FAIL: cannot open /dev/net/tun: %s\n", strerror(errno));
        return 1;
    }
    ifreq request;
    memset(&request, 0, sizeof(request));
    request.ifr_flags = IFF_TAP | IFF_NO_PI;
    strncpy(request.ifr_name, tap_name, IFNAMSIZ - 1);
    if (ioctl(tap_fd, TUNSETIFF, &request) != 0) {
        fprintf(stderr, "HARNESS FAIL: cannot attach TAP device %s: %s\n", tap_name, strerror(errno));
        return 1;
    }

    control_path = control;
    listen_fd = socket(AF_UNIX, SOCK_STREAM | SOCK_NONBLOCK | SOCK_CLOEXEC, 0);
    sockaddr_un address;
    memset(&address, 0, sizeof(address));
    address.sun_family = AF_UNIX;
    if (control_path.size() >= sizeof(address.sun_path)) {
        fprintf(stderr, "HARNESS FAIL: control socket path too long\n");
        return 1;
    }
    strcpy(address.sun_path, control_path.c_str());
    unlink(control_path.c_str());
    if (listen_fd < 0 || bind(listen_fd, reinterpret_cast<sockaddr *>(&address), sizeof(address)) != 0 ||
        listen(listen_fd, 8) != 0) {
        fprintf(stderr, "HARNESS FAIL: cannot listen on %s: %s\n", control, strerror(errno));
        return 1;
    }

    frames_path = frames_log;
    if (!frames_path.empty()) {
        frames_file = fopen(frames_path.c_str(), "w");
        if (!frames_file) {
            fprintf(stderr, "HARNESS FAIL: cannot write %s: %s\n", frames_log, strerror(errno));
            return 1;
        }
        fprintf(frames_file, "# link frames at the pins, written by sim/harness/harness.cpp\n");
        fflush(frames_file);
    }
    printf("HARNESS: TAP %s, control %s\n", tap_name, control);
    fflush(stdout);
    return 0;
}

// 0 to go on, 1 when the host asked to stop, 2 when no client has been connected for too long
extern "C" int harness_service(long long time_ps) {
    now_ps = time_ps;
    read_clients();
    finish_waits();
    if (stop_requested) return 1;
    if (clients.empty() && wall_seconds() - last_client_wall > abandon_seconds) {
        fprintf(stderr, "HARNESS FAIL: no control client for %.0f s, stopping\n", abandon_seconds);
        return 2;
    }
    return 0;
}

// ADC word of sample `count`: the playing block's next sample, or idle (zero, no trigger).
// A block starts on an even sample, as the testbench's stream does.
extern "C" int harness_adc_word(long long count, long long time_ps, int pattern) {
    if (queued.empty()) return 0;
    Block &block = queued.front();
    if (block.first_count < 0) {
        if (count % 2 != 0) return 0;
        block.first_count = count;
        block.start_ps = time_ps;
    }
    if (block.next >= block.words.size()) {
        // every trigger edge of the block has been seen by now
        block.end_ps = time_ps;
        last_activity_ps = time_ps;
        played.push_back(std::move(block));
        queued.pop_front();
        return harness_adc_word(count, time_ps, pattern);
    }
    if (pattern) block.pattern_samples++;
    return static_cast<int>(block.words[block.next++]);
}

extern "C" int harness_dco_stopped(long long time_ps) {
    return time_ps < dco_stop_until_ps;
}

extern "C" void harness_trigger(long long time_ps) {
    TriggerEdge edge{-1, -1, time_ps};
    if (!queued.empty() && queued.front().first_count >= 0) {
        Block &block = queued.front();
        edge.block = block.id;
        edge.index = static_cast<int>(block.edge_ps.size());
        block.edge_ps.push_back(time_ps);
    }
    edges.push_back(edge);
}

// Frames answer the accepted triggers in order, so frame k is given trigger edge k. A trigger
// that shot control discarded moves the later pairs on by one, which the frame's shot number and
// overrun flag show.
extern "C" void harness_link_frame(long long start_ps, int shot, int overrun, int states, int levels, int parity_good,
                                   int reserved) {
    LinkFrame frame{start_ps, shot, overrun, states, levels, parity_good, reserved, -1};
    if (frames.size() < edges.size()) frame.trigger = static_cast<int>(frames.size());
    frames.push_back(frame);
    last_activity_ps = start_ps;
    if (frames_file) {
        fputs(frame_line(frames.size() - 1).c_str(), frames_file);
        fflush(frames_file);
    }
}

// Length of the next frame from the host if the PHY model has room for it, else 0
extern "C" int harness_host_frame(int room) {
    while (!host_frame_ready) {
        uint8_t buffer[2048];
        ssize_t count = read(tap_fd, buffer, sizeof(buffer));
        if (count <= 0) return 0;
        if (count < 14 || count > MAX_FRAME - 4) continue;
        host_frame.assign(buffer, buffer + count);
        if (take_drop(drop_to_board, host_frame, true)) {
            dropped_to_board++;
            continue;
        }
        host_frame_ready = true;
    }
    if (room < static_cast<int>(host_frame.size()) + 24) return 0;
    host_frame_ready = false;
    frames_to_board++;
    last_activity_ps = now_ps;
    return static_cast<int>(host_frame.size());
}

extern "C" int harness_host_byte(int index) {
    return host_frame[static_cast<size_t>(index)];
}

extern "C" void harness_board_byte(int value) {
    board_frame.push_back(static_cast<uint8_t>(value));
}

extern "C" void harness_board_frame(long long time_ps) {
    last_activity_ps = time_ps;
    if (take_drop(drop_from_board, board_frame, false)) {
        dropped_from_board++;
    } else {
        frames_from_board++;
        if (write(tap_fd, board_frame.data(), board_frame.size()) != static_cast<ssize_t>(board_frame.size()))
            tap_write_errors++;
    }
    board_frame.clear();
}

extern "C" void harness_close(long long time_ps) {
    double wall = wall_seconds() - wall_start;
    printf("HARNESS: simulated %.1f us in %.1f s wall, %.1f s CPU (%.1f us per wall second)\n", time_ps * 1e-6, wall,
           cpu_seconds(), wall > 0 ? time_ps * 1e-6 / wall : 0.0);
    fflush(stdout);
    for (Client &client : clients)
        if (client.fd >= 0) close(client.fd);
    clients.clear();
    if (listen_fd >= 0) close(listen_fd);
    unlink(control_path.c_str());
    if (tap_fd >= 0) close(tap_fd);
    if (frames_file) fclose(frames_file);
}
