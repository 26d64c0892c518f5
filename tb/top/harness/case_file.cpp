// Test case description

#include "case_file.h"

#include <algorithm>
#include <fstream>
#include <sstream>

namespace tb {

std::vector<int> parse_list(const std::string &text, int low, int high) {
  std::vector<int> values;
  if (text == "all") {
    for (int value = low; value <= high; value++)
      values.push_back(value);
    return values;
  }
  std::stringstream stream(text);
  std::string item;
  while (std::getline(stream, item, ',')) {
    size_t dash = item.find('-');
    if (dash == std::string::npos) {
      values.push_back(std::stoi(item));
    } else {
      int first = std::stoi(item.substr(0, dash));
      int last = std::stoi(item.substr(dash + 1));
      for (int value = first; value <= last; value++)
        values.push_back(value);
    }
  }
  for (int value : values)
    if (value < low || value > high)
      throw std::runtime_error(format("%d is outside %d to %d", value, low, high));
  return values;
}

int BeamSetup::quantum_of(int slot) const {
  if (slot < int(slot_quantum.size()) && slot_quantum[slot] >= 0)
    return slot_quantum[slot];
  return quantum;
}

int BeamSetup::parent_of(int slot) const {
  if (slot < int(slot_group.size()) && slot_group[slot] >= 0)
    return slot_group[slot];
  return slot % groups;
}

namespace {

Time microseconds(const std::string &text) { return Time(std::stod(text) * 1e6); }

// read "key value" pairs that follow the first words of a line
std::string value_of(const std::vector<std::string> &words, size_t start, const std::string &key,
                     const std::string &fallback = "") {
  for (size_t i = start; i + 1 < words.size(); i++)
    if (words[i] == key)
      return words[i + 1];
  return fallback;
}

void check_keys(const std::vector<std::string> &words, size_t start,
                const std::vector<std::string> &keys) {
  for (size_t i = start; i < words.size(); i += 2) {
    bool known = false;
    for (const std::string &key : keys)
      known |= words[i] == key;
    if (!known)
      throw std::runtime_error("unknown key '" + words[i] + "'");
    if (i + 1 >= words.size())
      throw std::runtime_error("key '" + words[i] + "' has no value");
  }
}

}  // namespace

bool read_case(const std::string &path, Case &result, std::string &error) {
  std::ifstream file(path);
  if (!file) {
    error = "cannot open " + path;
    return false;
  }
  size_t slash = path.find_last_of('/');
  std::string base = path.substr(slash == std::string::npos ? 0 : slash + 1);
  result.name = base.substr(0, base.find('.'));

  std::string line;
  int number = 0;
  try {
    while (std::getline(file, line)) {
      number++;
      size_t hash = line.find('#');
      if (hash != std::string::npos)
        line = line.substr(0, hash);
      std::stringstream stream(line);
      std::vector<std::string> words;
      std::string word;
      while (stream >> word)
        words.push_back(word);
      if (words.empty())
        continue;
      const std::string &key = words[0];

      if (key == "title") {
        result.title = line.substr(line.find("title") + 6);
      } else if (key == "seed") {
        result.seed = std::stoull(words.at(1));
      } else if (key == "duration") {
        result.duration = microseconds(words.at(1));
      } else if (key == "drain") {
        result.drain = microseconds(words.at(1));
      } else if (key == "rate_window") {
        result.rate_from = microseconds(words.at(1));
        result.rate_until = microseconds(words.at(2));
      } else if (key == "lockstep") {
        result.lockstep = words.at(1) == "on";
      } else if (key == "register_sweep") {
        result.register_sweep = words.at(1) == "yes";
      } else if (key == "expect") {
        if (words.at(1) == "corrected")
          result.expect_corrected = std::stoi(words.at(2));
        else if (words.at(1) == "double")
          result.expect_double = std::stoi(words.at(2));
        else if (words.at(1) == "retrains")
          result.expect_retrains = std::stoi(words.at(2));
        else if (words.at(1) == "truncated")
          result.expect_truncated = std::stoi(words.at(2));
        else if (words.at(1) == "link_failures")
          result.expect_link_failures = std::stoi(words.at(2));
        else
          throw std::runtime_error("unknown expectation " + words[1]);
      } else if (key == "link") {
        check_keys(words, 1, {"ppm", "skew", "phase", "transition", "start"});
        result.link_ppm = std::stod(value_of(words, 1, "ppm", "0"));
        result.link_phase = std::stod(value_of(words, 1, "phase", "0.25"));
        result.link_transition = Time(std::stod(value_of(words, 1, "transition", "300")));
        result.link_start = std::max<Time>(microseconds(value_of(words, 1, "start", "0.003")), 1);
        std::string skew = value_of(words, 1, "skew", "");
        if (!skew.empty()) {
          std::stringstream list(skew);
          std::string item;
          for (int lane = 0; lane < 4 && std::getline(list, item, ','); lane++)
            result.skew[lane] = Time(std::stod(item));
        }
      } else if (key == "power_up_reset") {
        result.power_up_reset = microseconds(words.at(1));
      } else if (key == "alarm_pin") {
        result.alarm_pin = words.at(1) == "yes";
      } else if (key == "terminal") {
        // terminal <beams> <slot> quantum q group g
        check_keys(words, 3, {"quantum", "group"});
        int slot = std::stoi(words.at(2));
        if (slot < 0 || slot > 255)
          throw std::runtime_error("slot outside 0 to 255");
        for (int beam : parse_list(words.at(1), 0, 7)) {
          BeamSetup &setup = result.beams[beam];
          setup.slot_quantum.resize(256, -1);
          setup.slot_group.resize(256, -1);
          setup.slot_quantum[slot] = std::stoi(value_of(words, 3, "quantum", "-1"));
          setup.slot_group[slot] = std::stoi(value_of(words, 3, "group", "-1"));
        }
      } else if (key == "group") {
        // group <beams> <group> increment n burst n, the raw register values
        check_keys(words, 3, {"increment", "burst"});
        int group = std::stoi(words.at(2));
        if (group < 0 || group > 15)
          throw std::runtime_error("group outside 0 to 15");
        for (int beam : parse_list(words.at(1), 0, 7)) {
          BeamSetup &setup = result.beams[beam];
          setup.group_increment.resize(16, -1);
          setup.group_burst_of.resize(16, -1);
          setup.group_increment[group] = std::stoll(value_of(words, 3, "increment", "-1"));
          setup.group_burst_of[group] = std::stoi(value_of(words, 3, "burst", "-1"));
        }
      } else if (key == "share") {
        // share <beam> <slot>,<slot> from <t>
        ShareCheck share;
        share.beam = std::stoi(words.at(1));
        std::vector<int> slots = parse_list(words.at(2), 0, 255);
        if (slots.size() != 2)
          throw std::runtime_error("a share names two slots");
        share.slot_a = slots[0];
        share.slot_b = slots[1];
        check_keys(words, 3, {"from"});
        share.from = microseconds(value_of(words, 3, "from", "0"));
        result.shares.push_back(share);
      } else if (key == "reference") {
        check_keys(words, 1, {"ppm"});
        result.reference_ppm = std::stod(value_of(words, 1, "ppm", "0"));
      } else if (key == "beam") {
        check_keys(words, 2, {"rate", "burst", "credits", "drain", "ppm", "terminals", "groups",
                              "quantum", "class_quantum", "group_rate", "group_burst",
                              "check_rate", "reserve", "maximum"});
        for (int beam : parse_list(words.at(1), 0, 7)) {
          BeamSetup &setup = result.beams[beam];
          setup.rate_mbps = std::stod(value_of(words, 2, "rate", std::to_string(setup.rate_mbps)));
          setup.burst = std::stoi(value_of(words, 2, "burst", std::to_string(setup.burst)));
          setup.credits = std::stoi(value_of(words, 2, "credits", std::to_string(setup.credits)));
          setup.drain_mbps =
              std::stod(value_of(words, 2, "drain", std::to_string(setup.drain_mbps)));
          setup.modulator_ppm =
              std::stod(value_of(words, 2, "ppm", std::to_string(setup.modulator_ppm)));
          setup.terminals =
              std::stoi(value_of(words, 2, "terminals", std::to_string(setup.terminals)));
          setup.groups = std::stoi(value_of(words, 2, "groups", std::to_string(setup.groups)));
          setup.quantum = std::stoi(value_of(words, 2, "quantum", std::to_string(setup.quantum)));
          std::string class_quantum = value_of(words, 2, "class_quantum");
          if (!class_quantum.empty()) {
            std::stringstream list(class_quantum);
            std::string item;
            for (int c = 1; c < 4 && std::getline(list, item, ','); c++)
              setup.class_quantum[c] = std::stoi(item);
          }
          setup.group_rate_mbps =
              std::stod(value_of(words, 2, "group_rate", std::to_string(setup.group_rate_mbps)));
          setup.group_burst =
              std::stoi(value_of(words, 2, "group_burst", std::to_string(setup.group_burst)));
          setup.reserve = std::stoi(value_of(words, 2, "reserve", std::to_string(setup.reserve)));
          setup.maximum = std::stoi(value_of(words, 2, "maximum", std::to_string(setup.maximum)));
          setup.check_rate =
              value_of(words, 2, "check_rate", setup.check_rate ? "yes" : "no") == "yes";
        }
      } else if (key == "traffic") {
        check_keys(words, 1, {"rate", "size", "beams", "classes", "terminals", "slots", "pick",
                              "count", "from", "until", "crc_errors", "truncate", "unmapped"});
        Stream stream_setup;
        stream_setup.rate_mbps = std::stod(value_of(words, 1, "rate", "0"));
        std::string size = value_of(words, 1, "size", "64");
        if (size.find('-') != std::string::npos && size.find(',') == std::string::npos) {
          stream_setup.size_low = std::stoi(size.substr(0, size.find('-')));
          stream_setup.size_high = std::stoi(size.substr(size.find('-') + 1));
        } else {
          stream_setup.sizes = parse_list(size, 1, 2047);
        }
        stream_setup.beams = parse_list(value_of(words, 1, "beams", "all"), 0, 7);
        stream_setup.classes = parse_list(value_of(words, 1, "classes", "all"), 0, 3);
        stream_setup.terminals = std::stoi(value_of(words, 1, "terminals", "0"));
        std::string slots = value_of(words, 1, "slots", "");
        if (!slots.empty())
          stream_setup.slots = parse_list(slots, 0, 254);
        std::string pick = value_of(words, 1, "pick", "random");
        if (pick != "random" && pick != "turn")
          throw std::runtime_error("pick is random or turn");
        stream_setup.in_turn = pick == "turn";
        stream_setup.count = std::stoll(value_of(words, 1, "count", "0"));
        stream_setup.from = microseconds(value_of(words, 1, "from", "0"));
        std::string until = value_of(words, 1, "until", "");
        stream_setup.until = until.empty() ? NEVER : microseconds(until);
        stream_setup.crc_error_every = std::stoi(value_of(words, 1, "crc_errors", "0"));
        stream_setup.truncate_every = std::stoi(value_of(words, 1, "truncate", "0"));
        stream_setup.unmapped_every = std::stoi(value_of(words, 1, "unmapped", "0"));
        result.streams.push_back(stream_setup);
      } else if (key == "at" || key == "boot") {
        Action action;
        action.time = microseconds(words.at(1));
        action.words.assign(words.begin() + 2, words.end());
        if (action.words.empty())
          throw std::runtime_error("action without a verb");
        (key == "at" ? result.actions : result.boot_actions).push_back(action);
      } else {
        throw std::runtime_error("unknown line '" + key + "'");
      }
    }
  } catch (const std::exception &problem) {
    error = format("%s:%d: %s", path.c_str(), number, problem.what());
    return false;
  }
  return true;
}

}  // namespace tb
